# Top floorplan: outline, slices, verify cache, delay line, pins, rows and taps

source [file join [file dirname [info script]] libraries.tcl]

# Technology, cells and blocks
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_256x256.lef
read_lef $lef_dir/fakeregfile_128x64.lef
read_lef $::env(SLICE_LEF)

read_verilog $::env(TOP_NETLIST)
link_design lrm_top
read_constraints constraints/lrm_top_func.sdc
source [file join [file dirname [info script]] wires.tcl]

# Outline
# The die stays 1.5:1. The core keeps 2.16 um (8 rows) from the die edge,
# so straps stop short of the pins.
set die_width 663.0
set die_height 442.0
set core_margin 2.16
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Signals stop at M7, because M8 and M9 carry the power straps
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]

# Macros are found by master and numbered by instance name
proc instances_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}
}

proc master_size {block master_name} {
    set master [[$block getDb] findMaster $master_name]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Block origins sit on a 0.192 um grid, the common pitch of M4, M5, M6 and
# M7, so the pins of every copy meet the top's tracks.
proc on_grid {value} {
    expr {round($value / 0.192) * 0.192}
}

proc grid_span {value} {
    expr {ceil($value / 0.192) * 0.192}
}

# An SRAM's pins are 24 nm squares on M4 at its edge. With an M5 track
# through them, the router drops a via on each pin and patches its M4 toward
# the macro's supply bars. Each SRAM is moved by less than a track so that
# its pin edge lies 4 nm inside the nearest M5 track, and the pins are
# reached on M4.
proc clear_of_tracks {x orient width} {
    set pitch 0.048
    set offset 0.012
    if {$orient eq "MY"} {
        set edge [expr {$x + $width}]
        set aim [expr {$offset - 0.004}]
    } else {
        set edge $x
        set aim [expr {$offset + 0.004}]
    }
    set phase [expr {fmod($edge - $aim, $pitch)}]
    if {$phase < 0} { set phase [expr {$phase + $pitch}] }
    if {$phase > $pitch / 2} { set phase [expr {$phase - $pitch}] }
    expr {round(($x - $phase) * 1000) / 1000.0}
}

# Slices
# Lanes 4s to 4s+3 are computed by slice s. Slices 0 and 1 take the west
# side and 2 and 3 the east, the lower number to the south. Each logic
# column then registers one contiguous half of the exchange bus (lanes 0 to
# 7 west, 8 to 15 east), in the same west-to-east order as the bytes of
# in_data along the south edge. The west pair is mirrored so that every
# slice's pin edge faces the spine.
lassign [master_size $block lrm_slice] slice_width slice_height
set side_margin 5.5
set channel 12.0
set south_margin [expr {($die_height - 2 * $slice_height - $channel) / 2}]
foreach inst [instances_of $block lrm_slice] {
    regexp {u_slice_([0-3])$} [$inst getName] -> number
    if {$number < 2} {
        set x $side_margin
        set orient MY
    } else {
        set x [expr {$die_width - $side_margin - $slice_width}]
        set orient R0
    }
    set y $south_margin
    if {$number % 2} {
        set y [expr {$south_margin + $slice_height + $channel}]
    }
    place_macro -macro_name [$inst getName] -location [list [on_grid $x] [on_grid $y]] -orientation $orient
}

# The spine lies between the placed slices' pin edges
set spine_left 0.0
set spine_right $die_width
foreach inst [instances_of $block lrm_slice] {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
        set spine_left [expr {max($spine_left, [ord::dbu_to_microns [$box xMax]])}]
    } else {
        set spine_right [expr {min($spine_right, [ord::dbu_to_microns [$box xMin]])}]
    }
}
puts "floorplan: spine from $spine_left to $spine_right um"

# Verify cache
# Eight macros in two columns of four with their pins facing inward, on a
# logic column in the middle of the spine that holds the verify engine and
# the cache's write path. Macros 0 to 3 form the west column from south to
# north (MY, pins east), 4 to 7 the east column (R0, pins west). With the
# pins facing outward, as first built, the engine's read of an east bank
# crossed the cache twice in one cycle, once for the bank select and once
# for the data, and with about 3,600 nets crossing the cache those routes
# detoured: the worst read path had 188 um of wire for 12 um of distance
# and missed setup by 405 ps on global routes. The side columns, about
# 12 um each, keep the slices' pins and their half of the exchange. The
# block ends 26 um below the north edge, which leaves the register port its
# strip and the south end about 80 um for ingress, delay line and record
# output.
lassign [master_size $block fakeram7_256x256] cache_width cache_height
set spine_middle [expr {($spine_left + $spine_right) / 2}]
set north_strip 26.0
set middle_column 28.0
set cache_bottom [on_grid [expr {$die_height - $north_strip - 4 * $cache_height}]]
set middle_west [on_grid [expr {$spine_middle - $middle_column / 2}]]
set middle_east [on_grid [expr {$spine_middle + $middle_column / 2}]]
set index 0
foreach inst [instances_of $block fakeram7_256x256] {
    set row [expr {$index % 4}]
    if {$index < 4} {
        set x [expr {$middle_west - [grid_span $cache_width]}]
        set orient MY
    } else {
        set x $middle_east
        set orient R0
    }
    set y [expr {$cache_bottom + $row * [grid_span $cache_height]}]
    set x [clear_of_tracks $x $orient $cache_width]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    incr index
}

# Delay line
# The two halves stand under the verify cache, 10 um below it, one under
# each column with its pins facing the middle column like the cache.
lassign [master_size $block fakeregfile_128x64] delay_width delay_height
set delay_bottom [on_grid [expr {$cache_bottom - 10.0 - $delay_height}]]
set index 0
foreach inst [instances_of $block fakeregfile_128x64] {
    if {$index == 0} {
        set x [expr {$middle_west - [grid_span $delay_width]}]
        set orient MY
    } else {
        set x $middle_east
        set orient R0
    }
    set x [clear_of_tracks $x $orient $delay_width]
    place_macro -macro_name [$inst getName] -location [list $x $delay_bottom] -orientation $orient
    incr index
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Rows in the spine only
# The slices' margins and the channels between them hold no top cells, so
# each row is cut back to the spine's width.
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_left [ord::microns_to_dbu [expr {ceil($spine_left / $site_width) * $site_width}]]
set row_sites [expr {int(floor(($spine_right - $spine_left) / $site_width)) - 1}]
foreach row [$block getRows] {
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set y [lindex [$row getOrigin] 1]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $row_left $y $orient HORIZONTAL $row_sites [$site getWidth]
}

# Taps, with rows kept 2 um from every macro
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2

# Pins
# Both streams run along the south edge inside the spine, in the order of
# the abutting staging buffer and dedup-table block, with clk and rst_n at
# the middle of the edge. The register port and the test ports run along
# the north edge, register port first from the west. North and south pins
# take the vertical layers under the supply straps, alternating M5 and M7.
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc place_edge {ports y pitch middle} {
    set first [expr {$middle - ([llength $ports] - 1) * $pitch / 2}]
    set index 0
    foreach port $ports {
        set layer [expr {$index % 2 ? "M7" : "M5"}]
        set x [expr {$first + $index * $pitch}]
        place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
        incr index
    }
}

set south_ports [concat [bus in_data 128] in_valid in_ready clk rst_n rec_ready rec_valid [bus rec_data 128]]
set north_ports [concat reg_clk reg_rst_n reg_req reg_we [bus reg_addr 16] [bus reg_wdata 32] reg_ack [bus reg_rdata 32] \
    scan_en test_mode [bus scan_in 48] [bus scan_out 48]]
place_edge $south_ports 0 0.4 $spine_middle
place_edge $north_ports $die_height 0.6 $spine_middle

# Checkpoint
write_db $::env(TOP_BUILD)/1_floorplan.odb
report_design_area
