# Slice constraints, functional mode (ps, fF)

# Core clock
# A grade's own file sets clk_period ahead of this one. The released grade
# runs at 714 ps.
if {![info exists clk_period]} { set clk_period 714 }
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Functional mode holds both test inputs low, so the scan flops take their data
# inputs and the clock gates open by their enables alone.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] lrm_slice_common.sdc]

# The chain ends carry nothing in functional mode, and the top takes them only
# to its own scan pins, so they are timed in shift mode alone. The scan flops'
# views have no condition on their scan enable, so without this scan_in would
# be timed into the SI pins at the functional clock.
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]
