# ==============================================================================
# sdc_unmatched_port.sdc : bad partition constraints, a port that is not there
# ==============================================================================

source [file join [file dirname [info script]] ../../flow/partition/dm_partition.sdc]

set_input_delay -clock clk -max 875 [get_ports idx_ready]
