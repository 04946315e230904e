# ==============================================================================
# pre_global_place.tcl : scan controls held during global placement
# ==============================================================================

# Port buffering and the placer's timing repair stop with RSZ-2008 on the
# free scan_en net, which reaches every flop. Both controls are held at 0 in
# this session only, and repair_design buffers scan_en after placement.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
