# ==============================================================================
# connect_supplies.tcl : supply pins of cells added by a stage
# ==============================================================================

# Buffers that placement and repair insert start without supply connections,
# so the rules that the power grid stored are applied again.
global_connect
