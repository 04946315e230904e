# ==============================================================================
# pre_cts.tcl : clock wire estimate ahead of the tree
# ==============================================================================

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 and above at about 19, so the builder is given the M5 figures.
set_wire_rc -clock -layer M5
