# Width of the channel between the north and the south slice on each side of the top
# CHECK_DB, CHECK_LIMIT (um)

read_db $::env(CHECK_DB)
set limit $::env(CHECK_LIMIT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]

# Slices by side and end
set corners {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lrm_slice"} continue
    set box [$inst getBBox]
    set side [expr {[$box xMin] + [$box xMax] < 2 * $middle_x ? "west" : "east"}]
    set end [expr {[$box yMin] + [$box yMax] < 2 * $middle_y ? "south" : "north"}]
    dict lappend corners $side,$end $inst
}

set faults {}
foreach side {west east} {
    set south [expr {[dict exists $corners $side,south] ? [dict get $corners $side,south] : {}}]
    set north [expr {[dict exists $corners $side,north] ? [dict get $corners $side,north] : {}}]
    if {[llength $south] != 1 || [llength $north] != 1} {
        lappend faults "the $side side has [llength $south] south and [llength $north] north slices, not one of each"
        continue
    }
    set south_box [$south getBBox]
    set north_box [$north getBBox]
    set width [expr {double([$north_box yMin] - [$south_box yMax]) / $dbu}]
    set overlap [expr {double(min([$north_box xMax], [$south_box xMax]) - max([$north_box xMin], [$south_box xMin])) / $dbu}]
    puts [format "channel: %s, %s to %s, %.3f um wide and %.3f um long" $side \
        [$south getName] [$north getName] $width $overlap]
    if {$width > $limit} { lappend faults [format "the %s channel is %.3f um wide, over %s um" $side $width $limit] }
    if {$width < 0} { lappend faults [format "the %s slices overlap by %.3f um" $side [expr {-$width}]] }
}

foreach text $faults { puts "channel: FAIL $text" }
if {[llength $faults]} { exit 1 }
puts "channel: PASS, at most $limit um"
