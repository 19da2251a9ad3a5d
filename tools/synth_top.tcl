# Synthesis of lrm_top: gatesyn tools/synth_top.tcl OUT_DIR [SLICE_LIB SLICE_LEF]

lassign $argv out_dir slice_lib slice_lef
file mkdir $out_dir
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]

# Libraries at SS, LVT first so its units (ps, fF) hold
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz
}

# Macros last
if {$slice_lib ne ""} {
    read_liberty $slice_lib
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# Wires from the technology and the cell outlines
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_256x256.lef
read_lef $lef_dir/fakeregfile_128x64.lef
if {$slice_lef ne ""} {
    read_lef $slice_lef
}

# Cells
# Flops without a scan twin (DFFHQx4, DFFLQx4) and latches are barred, so
# every register can take an SDFH or SDFL cell in layout. Scan flops come in
# layout too. The weak xp and x1p cells are barred for pin access, as in the
# kit's own flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDF*}

# Design
# Without a slice view the slices stay black boxes read from their RTL.
set sources [list rtl/common/lrm_pkg.sv]
foreach file [lsort [glob rtl/common/*.sv rtl/top/*.sv]] {
    if {$file ni $sources} {
        lappend sources $file
    }
}
if {$slice_lib eq ""} {
    lappend sources rtl/slice/lrm_slice.sv
    read_rtl -blackbox lrm_slice -top lrm_top {*}$sources
} else {
    read_rtl -top lrm_top {*}$sources
}

# Registers as written
# Every register of the RTL keeps its name and stored polarity, so the
# equivalence check and the scan stitching find them in the netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints of the functional mode
# A grade other than the released one (GRADE) reads its own values first
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} { read_sdc constraints/grade_$::env(GRADE).sdc }
read_sdc -read_dir /opt/signoff -read_dir constraints constraints/lrm_top_func.sdc

# The port budgets count from the registers' mean clock arrival, so the
# tree's depth must not shorten port paths here.
set_layout_estimate -figures {latency 0}

# High effort gave about 20 ps more placed slack than medium, for twice the
# run time. Max effort gained 4 ps more in three times that.
synthesize -effort high -stages $out_dir/stages

# Results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
write_netlist $out_dir/lrm_top.v
write_register_record $out_dir/registers.tsv
