# Utilization of a level: standard cells, taps and macros over the core
# CHECK_DB, CHECK_LIMIT (percent). Fillers and decaps are left out.

read_db $::env(CHECK_DB)
set limit $::env(CHECK_LIMIT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set areas [dict create cells 0.0 taps 0.0 macros 0.0]
set counts [dict create cells 0 taps 0 macros 0 fill 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "CORE_SPACER"} {
        dict incr counts fill
        continue
    }
    set kind [expr {[$master isBlock] ? "macros" : $type eq "CORE_WELLTAP" || [string match ENDCAP* $type] ? "taps" : "cells"}]
    dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr counts $kind
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used [tcl::mathop::+ {*}[dict values $areas]]
set utilization [expr {100.0 * $used / $core_area}]

puts [format "utilization: %s, core %.2f x %.2f um" [$block getName] [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
dict for {kind area} $areas {
    puts [format "utilization:   %-8s %7d  %10.1f um2  %5.2f %%" $kind [dict get $counts $kind] $area [expr {100.0 * $area / $core_area}]]
}
puts [format "utilization:   %-8s %7d  left out" fill [dict get $counts fill]]
puts [format "utilization:   %-8s %7s  %10.1f um2  %5.2f %%" total "" $used $utilization]
if {$utilization > $limit} {
    puts [format "utilization: FAIL %.2f %% is over %s %%" $utilization $limit]
    exit 1
}
puts [format "utilization: PASS %.2f %%, at most %s %%" $utilization $limit]
