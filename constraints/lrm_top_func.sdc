# lrm_top, functional mode (ps, fF)

# A grade's own file sets clk_period ahead of this one. The released grade
# runs at 714 ps.
if {![info exists clk_period]} { set clk_period 714 }
set core_period $clk_period
set register_period 10000
# Scan ports carry nothing in this mode, so they get only a token budget.
set test_budget 100

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]

# Test inputs
# Both are tied low in functional operation, so the scan flops take their
# data inputs and the reset synchronizers are in the path.
set_case_analysis 0 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] lrm_top_common.sdc]

# The chain ends carry nothing while scan_en is low, and a slice's last
# flop may sit far from its pin, so they are not timed to scan_out here.
# The shift mode times them.
set_false_path -to [get_ports {scan_out[*]}]
