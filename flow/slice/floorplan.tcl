# Slice floorplan: outline, banks, pins, taps and keep-outs

source flow/slice/setup.tcl
read_physical
read_libraries
read_verilog $build_dir/synth/lrm_slice.v
link_design lrm_slice
read_timing

# Outline
# 760 rows of 0.27 um give a core 205.2 um tall, two bank rows of 84 um with a
# band of 37.2 um between them, and put the north row on the M4 track grid
# (121.2 um is 2525 tracks), so the SRAM pins land on tracks in both rows.
# 4906 sites of 0.054 um give 264.92 um: four facing pairs of 53.44 um and a
# pin strip of 51.16 um. The 1.08 um margin on the west keeps the edge pins
# clear of the M6 straps.
set site_width 0.054
set row_height 0.27
set west_margin 1.08
set core_width [expr {4906 * $site_width}]
set core_height [expr {760 * $row_height}]
set die_width [expr {$core_width + $west_margin}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $core_height] \
    -core_area [list $west_margin 0 $die_width $core_height]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Banks
# Bank b sits in row b / 8 (south first) and column b % 8 from the west. Each
# pair is an MY macro and an R0 macro with their pins facing one channel, and
# the pairs stand back to back, the last one flush with the east edge.
set ram_master [[ord::get_db] findMaster fakeram_256x128]
set ram_width [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height [expr {double([$ram_master getHeight]) / $dbu}]
set channel 20.0
set pair_width [expr {2 * $ram_width + $channel}]
set strip [expr {$core_right - $core_left - 4 * $pair_width}]
set rams {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $ram_master} continue
    if {![regexp {gen_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
        error "SRAM [$inst getName] is not in a bank"
    }
    lappend rams $bank $inst
}
if {[llength $rams] != 32} { error "found [expr {[llength $rams] / 2}] SRAMs, not 16" }
foreach {bank inst} $rams {
    set row [expr {$bank / 8}]
    set column [expr {$bank % 8}]
    set side [expr {$column % 2}]
    set x [expr {$core_left + $strip + ($column / 2) * $pair_width + $side * ($ram_width + $channel)}]
    set y [expr {$row ? $core_top - $ram_height : $core_bottom}]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
        -orientation [expr {$side ? "R0" : "MY"}] -exact
    $inst setPlacementStatus FIRM
}

# Pins
# All signal pins sit on the west edge, from south to north in the order of
# the interfaces below, each bus from bit 0 up, on M4 and M6 in turn. A pin
# that would meet the end of an M6 supply strap goes on M4 instead.
set interfaces {
    {beat_valid beat_data}
    {own_valid own_fp}
    {all_valid all_insert all_location all_fp}
    {hit_valid hit_lane hit_location}
    {clk rst_n slice_id}
    {csr_valid csr_write csr_addr csr_wdata csr_ready csr_rdata}
    {scan_en test_mode scan_in scan_out}
}
set ordered {}
foreach interface $interfaces {
    set group {}
    foreach base $interface {
        set bits {}
        foreach bterm [$block getBTerms] {
            if {[regexp "^${base}(\\\[(\\d+)\\\])?\$" [$bterm getName] -> - index]} {
                lappend bits [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
            }
        }
        if {![llength $bits]} { error "no port $base" }
        foreach bit [lsort -integer -index 0 $bits] { lappend group [lindex $bit 1] }
    }
    lappend ordered $group
}
set signal_count 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} { incr signal_count }
}
set placed [llength [concat {*}$ordered]]
if {$placed != $signal_count} { error "pin order names $placed of $signal_count ports" }

set end_margin 2.0
set group_gap 1.0
set die [$block getDieArea]
set span [expr {double([$die dy]) / $dbu - 2 * $end_margin - ($group_gap * ([llength $ordered] - 1))}]
set pitch [expr {$span / ($placed - [llength $ordered])}]
lassign $m6_straps strap_width strap_spacing strap_pitch strap_offset
set strap_band [expr {2 * $strap_width + $strap_spacing}]
set y [expr {double([$die yMin]) / $dbu + $end_margin}]
set count 0
foreach group $ordered {
    foreach name $group {
        set layer [expr {$count % 2 ? "M6" : "M4"}]
        set phase [expr {fmod($y - $core_bottom - $strap_offset + 0.15, $strap_pitch)}]
        if {$phase >= 0 && $phase < $strap_band + 0.3} { set layer M4 }
        place_pin -pin_name $name -layer $layer -location [list 0 $y] -force_to_die_boundary
        set y [expr {$y + $pitch}]
        incr count
    }
    set y [expr {$y + $group_gap - $pitch}]
}

# Taps
# The 2 um halo keeps rows off the SRAM edges, so the pins' M4 access and the
# macro grid's vias have room.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x 2 -halo_width_y 2

# ECO room
# The arbiters sit in the channels where they open onto the band. A density cap
# there leaves free sites for the arbitration change and its two flops. It
# stops short of the endcaps at the row ends, which the legalizer refuses
# under a blockage.
set eco_depth 6.0
set eco_density 30
foreach {bank inst} $rams {
    if {[$inst getOrient] ne "R0"} continue
    set box [$inst getBBox]
    set right [expr {double([$box xMin]) / $dbu - 2.6}]
    set left [expr {$right - $channel + 5.2}]
    if {$bank < 8} {
        set top [expr {double([$box yMax]) / $dbu}]
        create_blockage -region [list $left [expr {$top - $eco_depth}] $right $top] -max_density $eco_density
    } else {
        set bottom [expr {double([$box yMin]) / $dbu}]
        create_blockage -region [list $left $bottom $right [expr {$bottom + $eco_depth}]] -max_density $eco_density
    }
}

report_stage floorplan 0
write_db $build_dir/1_floorplan.odb
