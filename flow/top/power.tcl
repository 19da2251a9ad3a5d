# Top power grid

source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(TOP_BUILD)/1_floorplan.odb
source [file join [file dirname [info script]] wires.tcl]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The spine lies between the slices' pin edges
set block [ord::get_db_block]
set spine_left [[$block getDieArea] xMin]
set spine_right [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lrm_slice"} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set spine_left [expr {max($spine_left, [$box xMax])}]
    } else {
        set spine_right [expr {min($spine_right, [$box xMin])}]
    }
}

# M5 and M6 straps belong to the spine alone. Temporary obstructions keep
# them out of the margins and of the channels between the slices, where
# they would only take routing tracks.
set tech [ord::get_db_tech]
set die [$block getDieArea]
set keep_outs {}
foreach layer {M5 M6} {
    set tech_layer [$tech findLayer $layer]
    lappend keep_outs [odb::dbObstruction_create $block $tech_layer [$die xMin] [$die yMin] $spine_left [$die yMax]]
    lappend keep_outs [odb::dbObstruction_create $block $tech_layer $spine_right [$die yMin] [$die xMax] [$die yMax]]
}

# Core grid
# The spine repeats the slice's grid (rails on M1 and M2, straps on M5 and
# M6). M7 joins the slices' M6 supply pins to the M8 and M9 straps, which
# cover the whole die and carry the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 and V8 cuts at the tool's own pitch break the deck's via spacing, so
# both connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# 1.5 GHz grade: M8 straps midway
# At the grade's SRAM powers the released grid dropped 2.05% on VDD, and
# the slices' pins read up to 13.3 mV, since their M7 straps meet M8 only
# every 21.6 um. The grade adds M8 straps midway between the core's, in a
# grid of their own that joins them to M7 alone. M9 and its V8 cuts must stay
# as released, and sign-off's frozen check counts a new V8 cut as a change
# of M9.
set grade_straps [expr {[info exists ::env(GRADE)] && $::env(GRADE) eq "1500"}]
if {$grade_straps} {
    define_pdn_grid -name grade_m8 -voltage_domains CORE
    add_pdn_stripe -grid grade_m8 -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 14.8
    add_pdn_connect -grid grade_m8 -layers {M7 M8}
}

# Slices: their M6 supply pins meet M7 straps three times as dense as the
# spine's, in step with them. At the spine's pitch of 10.8 um the drop to the
# slices' pins read 3.4% on VDD.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lrm_slice"} {
        continue
    }
    set name [$inst getName]
    set left [ord::dbu_to_microns [[$inst getBBox] xMin]]
    set offset [expr {fmod(2.0 - $left + 36.0, 3.6)}]
    define_pdn_grid -name slice_$name -macro -instances $name -voltage_domains CORE -halo 1.0
    add_pdn_stripe -grid slice_$name -layer M7 -width 0.544 -spacing 0.48 -pitch 3.6 -offset $offset
    add_pdn_connect -grid slice_$name -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid slice_$name -layers {M7 M8}
}

# Verify cache: its M4 supply pins meet the M5 straps
define_pdn_grid -name srams -macro -cells fakeram7_256x256 -voltage_domains CORE -halo 2.0
add_pdn_connect -grid srams -layers {M4 M5}

# Delay line: each half is 8.4 um wide, so the spine's M5 straps at 5.4 um
# crossed it once a net, and its M4 pins carried its current up to 4 um
# sideways to them. The first routed top dropped 2.97% there against 2%.
# Its own M5 straps, 1.08 um apart, shorten that and reach the M6 straps.
define_pdn_grid -name delay_line -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid delay_line -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 1.7 -number_of_straps 5
add_pdn_connect -grid delay_line -layers {M4 M5}
add_pdn_connect -grid delay_line -layers {M5 M6}

# 1.5 GHz grade: M7 straps over the delay line
# The spine's M7 straps pass beside the west half, not over it, so at the
# grade its current ran about 5 um along M6 to reach them, which made it the
# worst spot on both rails (14.4 mV on VDD). Two pairs over each half take its
# M6 straps straight up to M8.
if {$grade_straps} {
    add_pdn_stripe -grid delay_line -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 1.0
    add_pdn_connect -grid delay_line -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid delay_line -layers {M7 M8}
}

pdngen
foreach keep_out $keep_outs {
    odb::dbObstruction_destroy $keep_out
}

# Checkpoint
write_db $::env(TOP_BUILD)/2_power.odb
