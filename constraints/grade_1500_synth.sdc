# 1.5 GHz grade, read by synthesis only, after the functional mode file
# Synthesis times cells and wires 5% later than layout and sign-off do, so
# that the netlist keeps room for what layout loses on the grade's clock.
set_timing_derate -late -cell_delay 1.10
set_timing_derate -late -net_delay 1.10
