# Scan flop swap: each plain flop becomes the scan flop of its edge, size and flavour

source flow/slice/setup.tcl
read_db $build_dir/2_power.odb

# The scan input stays open until the chains are stitched after placement.
set block [ord::get_db_block]
set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_port connect $scan_enable
}
set swapped 0
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master]} continue
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge size vt]} {
        lappend plain [$inst getName]
        continue
    }
    set twin [[ord::get_db] findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { dict set nets $pin $net }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

puts "scan swap: $swapped flops swapped, [llength $plain] without a scan twin"
if {[llength $plain]} { puts "without a scan twin: [lrange $plain 0 19]" }
report_stage scan_swap 0
write_db $build_dir/3_scan.odb
