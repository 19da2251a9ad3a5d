# Parasitics of a placed level, estimated from where its cells stand
# CHECK_DB, CHECK_SPEF

read_db $::env(CHECK_DB)

# Cells at SS and the SRAMs that the level holds
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz
}
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { dict set macros [$master getName] 1 }
}
foreach name [dict keys $macros] {
    if {[file exists $lib_dir/$name.lib]} { read_liberty $lib_dir/$name.lib }
}

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
