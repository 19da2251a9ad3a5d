# 1.5 GHz grade, top, functional mode: read after lrm_top_func.sdc

# Chain inputs of the slices
# scan_en is held low in this mode, so a slice's scan_in pins reach only the
# SI pins of scan flops that it deselects (make check-scan-inputs shows this
# on the slice's netlist). The slice's view has no condition on its scan
# enable and would time them at the functional clock. The slice's own
# functional SDC and the flat timing check leave them out alike, and the
# shift mode times them.
set_false_path -through [get_pins {u_slice_*/scan_in[*]}]
