# Scan flop swap

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(TOP_BUILD)/2_power.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Every DFFHQN and DFFLQN becomes the SDFH or SDFL of the same size and
# threshold, with SE on scan_en. SI stays open until the chains are stitched
# after global placement. The reset synchronizers' own flops (DFFASRHQN)
# have no scan twin and stay as they are.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $name -> edge size flavor]} {
        continue
    }
    set master [$db findMaster SDF${edge}x${size}_ASAP7_75t_${flavor}]

    # A new instance takes the old one's pins, then its name
    set inst_name [$inst getName]
    set scan_flop [odb::dbInst_create $block $master "${inst_name}_scan"]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $inst_name
    incr swapped
}
puts "scan: $swapped flops swapped"

# Supply pins of the new flops
global_connect

# Checkpoint
write_db $::env(TOP_BUILD)/3_scan.odb
