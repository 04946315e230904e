# ==============================================================================
# dm_partition_flow.sdc : flow constraints, functional with scan enable free
# ==============================================================================

source $::env(PART_DIR)/dm_partition.sdc

# The flow leaves scan_en and test_mode free, so that repair buffers their
# nets and hold repair also sees the chain paths. Sign-off holds both at 0
# or 1 in each mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
