# lrm_top, scan shift (ps, fF)

set core_period 10000
set register_period 10000
# The tester drives and samples the chains within a fifth of the period.
set test_budget 2000

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]

# Test inputs
# Both are held high while the chains shift, so every clock gate is open
# and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] lrm_top_common.sdc]
