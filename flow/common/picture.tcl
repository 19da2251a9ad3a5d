# Layout picture of a placed or routed level, from its DEF
# PICTURE_DEF, PICTURE_LEFS (space-separated), PICTURE_OUT, PICTURE_WIDTH, PICTURE_WIRES

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros, without the grid, so the floorplan reads at a glance.
# With PICTURE_WIRES set to 1, the signal wires are drawn too.
set wires [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)}]
gui::set_display_controls "Layers/*" visible $wires
gui::set_display_controls "Nets/*" visible $wires
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -width $::env(PICTURE_WIDTH) -area $area $::env(PICTURE_OUT)
