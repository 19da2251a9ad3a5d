# Slice power grid

source flow/slice/setup.tcl
read_db $build_dir/1_floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# The M2 rail doubles the M1 rail, as in the kit's own grid, so that the stack
# up to the M5 straps lands on the rail with the kit's vias. The M6 straps are
# the slice's supply pins, which the top joins from M7.
lassign $m5_straps m5_width m5_spacing m5_pitch m5_offset
lassign $m6_straps m6_width m6_spacing m6_pitch m6_offset
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs
# The core's M5 straps cross every SRAM, and these vias join them to the
# SRAM's M4 supply pins.
define_pdn_grid -name rams -voltage_domains CORE -macro -cells fakeram_256x128 \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid rams -layers {M4 M5}

pdngen -failed_via_report $report_dir/power_failed_vias.txt

# The rails and M5 straps that end on the die's edge became pins too, but the
# top joins the slice on its M6 straps alone, so only those stay pins.
foreach net {VDD VSS} {
    foreach bpin [[[ord::get_db_block] findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M6"} { odb::dbBox_destroy $box }
        }
    }
}

report_stage power 0
write_db $build_dir/2_power.odb
