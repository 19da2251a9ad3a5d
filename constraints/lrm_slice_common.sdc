# Slice constraints shared by both modes (ps, fF)

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so it gets twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Outside drivers and loads
# A BUFx4 repeater ends each top wire, the clock's too, and the first top
# repeater sits within about 50 um of an output pin (9 fF of wire and its pin).
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets come from the top's side of each port. A top register sits 100 to
# 250 um from every slice port (400 um from the beat inputs of a north slice).
# At SS we count 45 ps of clock to output for a top register, 20 ps of setup,
# 0.8 ps/um of repeated M5/M6 wire and 30 ps of clock offset between the top's
# registers and the slice's. At FF we count 15 ps, 0.25 ps/um and 10 ps of hold.
#
#   input max   45 + 250 * 0.8 + 30 = 275, so 280 (beat: 45 + 400 * 0.8 + 30 = 395, so 400)
#   input min   15 + 100 * 0.25 - 30 = 10
#   output max  250 * 0.8 + 20 + 30 = 250
#   output min  the top register must see the change 30 + 10 - 100 * 0.25 = 15 ps after the edge, so -15
#   scan ports  the chain ends run to the top's north edge, up to 450 um, so 450 each way
#
# Every input is registered at the pin edge and every output leaves a register,
# so the slice keeps the rest of the cycle for the pin strip.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Beat, from the top's input register
set beat_ports [get_ports {beat_valid beat_data[*]}]
set_input_delay {*}$outside -max 400 $beat_ports
set_input_delay {*}$outside -min 10 $beat_ports

# Own fingerprints, to the exchange register
set own_ports [get_ports {own_valid own_fp[*]}]
set_output_delay {*}$outside -max 250 $own_ports
set_output_delay {*}$outside -min -15 $own_ports

# All fingerprints, from the exchange register
set all_ports [get_ports {all_valid all_fp[*] all_insert[*] all_location[*]}]
set_input_delay {*}$outside -max 280 $all_ports
set_input_delay {*}$outside -min 10 $all_ports

# Hit, to the candidate register. The top picks the lowest lane of the four
# slices' hits ahead of that register, which takes about 150 ps more than a
# plain register, so the hit leaves the slice by 400 ps.
set hit_ports [get_ports {hit_valid hit_lane[*] hit_location[*]}]
set_output_delay {*}$outside -max 400 $hit_ports
set_output_delay {*}$outside -min -15 $hit_ports

# Reset and identity
set control_ports [get_ports {rst_n slice_id[*]}]
set_input_delay {*}$outside -max 280 $control_ports
set_input_delay {*}$outside -min 10 $control_ports

# slice_id is tied to a constant at the top (lrm_top gives each slice its
# number) and never changes, and the bench's regs run reads every slice's
# SLICE_ID register back as its number. So its paths into the lanes and the
# crossbar get two cycles, which keeps them bounded without letting them set
# the fingerprint loop.
set_multicycle_path -setup 2 -from [get_ports {slice_id[*]}]
set_multicycle_path -hold 1 -from [get_ports {slice_id[*]}]

# Register bus
set csr_inputs [get_ports {csr_valid csr_write csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$outside -max 280 $csr_inputs
set_input_delay {*}$outside -min 10 $csr_inputs
set csr_outputs [get_ports {csr_ready csr_rdata[*]}]
set_output_delay {*}$outside -max 250 $csr_outputs
set_output_delay {*}$outside -min -15 $csr_outputs

# Test inputs and chain ends
# scan_en and test_mode are held by case analysis in each mode, so their delays
# stand only for the wire from the top's pins.
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 450 $test_inputs
set_input_delay {*}$outside -min 10 $test_inputs
set_output_delay {*}$outside -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -15 [get_ports {scan_out[*]}]
