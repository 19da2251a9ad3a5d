# Timing views at SS, read by every top stage
# SLICE_LIB names the hardened slice's SS view.

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
source flow/common/grade.tcl

# Standard cells, LVT first so that its units (ps, fF) hold
foreach flavor {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz
}

# Slices and SRAMs
read_liberty $::env(SLICE_LIB)
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# Weak cells and flops without a scan twin stay out of repair
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHLx* DLLx*}]
