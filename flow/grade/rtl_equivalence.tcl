# The grade's record unit against the released one, by induction over the
# registers, which keep their names in both. The clock gates are black boxes.
# EQUIV_RELEASED, EQUIV_GRADE: the two rtl/ folders; EQUIV_STUB: the gate stub

set released $::env(EQUIV_RELEASED)
set grade $::env(EQUIV_GRADE)
set stub $::env(EQUIV_STUB)

foreach {name dir} [list gold $released gate $grade] {
    yosys read_slang $dir/common/lrm_pkg.sv $dir/common/lrm_clock_gate.sv $stub \
        $dir/top/lrm_record_fifo.sv $dir/top/lrm_record.sv --top lrm_record
    yosys proc
    yosys flatten
    yosys opt_clean
    yosys rename lrm_record $name
    yosys design -stash $name
}
yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys read_verilog -sv $stub

yosys equiv_make gold gate equiv
yosys hierarchy -top equiv
yosys async2sync
yosys equiv_simple -seq 5
yosys equiv_induct -seq 5
yosys equiv_status -assert
