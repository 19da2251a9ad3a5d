# lrm_top, constraints shared by both modes (ps, fF)
# The mode file sets core_period, register_period and test_budget first.

# Uncertainty
set_clock_uncertainty -setup 21 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# Outside drivers and loads
# The staging buffer, the dedup-table block and the host's register block drive our inputs from a BUFx4 output stage.
# Each output sees one input buffer of the abutting block and about 20 um of wire, so 4 fF.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk reg_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {rst_n in_valid in_data[*] rec_ready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {scan_en test_mode scan_in[*]}]
set_load 4 [get_ports {in_ready rec_valid rec_data[*] reg_ack reg_rdata[*] scan_out[*]}]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The verify cache and delay line have typical views only, so their arcs take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# Data stream
set_input_delay {*}$core_outside -max 290 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$core_outside -max 290 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]

# Record stream
set_input_delay {*}$core_outside -max 320 [get_ports rec_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rec_ready]
set_output_delay {*}$core_outside -max 320 [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {rec_valid rec_data[*]}]

# Register port
set_input_delay {*}$register_outside -max 5000 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_outside -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register_outside -max 5000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Test ports
# Chains 0 to 46 shift on clk and chain 47 on reg_clk, within the mode's
# test_budget.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 47} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max $test_budget [get_ports [concat scan_en test_mode $core_scan_in]]
set_input_delay {*}$core_outside -min 0 [get_ports [concat scan_en test_mode $core_scan_in]]
set_output_delay {*}$core_outside -max $test_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$register_outside -max $test_budget [get_ports {scan_in[47]}]
set_input_delay {*}$register_outside -min 0 [get_ports {scan_in[47]}]
set_output_delay {*}$register_outside -max $test_budget [get_ports {scan_out[47]}]
set_output_delay {*}$register_outside -min 0 [get_ports {scan_out[47]}]

# Resets
# The resets are counted from their pins, not from the tree: their bounds
# below ignore clock latency, and a reference pin's latency would stay in
# those paths. Only the synchronized release is a clocked path.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]

# rst_n is asserted asynchronously. It clears its synchronizer at once and
# forces in_ready and rec_valid low through AND gates, which must happen
# within one core period of the pin, so each stream output keeps its budget
# after that. The reset is held for at least four cycles, so its other
# paths (through the synchronizer's clear, and through the test bypass that
# case analysis cannot see through) are bounded to two core periods. Only
# the synchronized release is a clocked path.
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_ports rst_n]
# The stream outputs' own bound on the assertion of rst_n
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {in_ready rec_valid}]
# No hold check on the asynchronous assertion of rst_n
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n is asserted asynchronously in both domains, each with its own
# synchronizer, and forces reg_ack low through an AND gate. Paths into the
# reg_clk side and to reg_ack are bounded to one register-port period.
set_max_delay $register_period -ignore_clock_latency -from [get_ports reg_rst_n]
# Its path into the core half of the handshake is bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_clocks clk]
# No hold check on the asynchronous assertion of reg_rst_n
set_false_path -hold -from [get_ports reg_rst_n]

# Register-port handshake
# clk and reg_clk are asynchronous. The request and acknowledge cross
# through two-flop synchronizers, and the access fields and read data are
# held stable while their guard crosses. Every path between the two clocks
# is bounded to one core period, so held data never lags its synchronized
# guard, and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Held access fields and request into clk: no hold check across the crossing
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Held read data and acknowledge into reg_clk, bounded alike
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Held read data and acknowledge into reg_clk: no hold check across the crossing
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
