# ==============================================================================
# dm_partition.sdc : partition constraints, functional mode
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it gets twice the usual derate. Its
# setup times grow with the late derate, while an early derate on its hold
# times would shrink them, so that one is left out.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay -cell_check [get_lib_cells */fakeram_256x64]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode: scan shift and the clock-gate test enable are off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Port electrical
# ------------------------------------------------------------------------------

# The block views are written without a driver, because write_timing_model
# would otherwise fold the clock driver into every arc.
if {![info exists ::env(BLOCK_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
# The output load is the budget of the farthest copy's wire at the top
# (Floorplan and Clocking, Section 2.5), one figure for all eight copies.
set_load 30 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

set stream_inputs  [get_ports {rst_n idx_valid idx_engine idx_data[*] seq_grant seq_grant_engine
                               dseq_valid dseq_engine dseq_data[*] didx_grant didx_grant_engine
                               tbl_* cfg_*}]
set stream_outputs [get_ports {idx_rptr[*] seq_valid seq_data[*] seq_wptr[*] dseq_rptr[*]
                               didx_valid didx_data[*] didx_wptr[*] stat_*}]
set scan_inputs    [get_ports {scan_in[*]}]
set scan_outputs   [get_ports {scan_out[*]}]

set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 875 $stream_inputs
set_input_delay  {*}$outside -min 20  $stream_inputs
set_output_delay {*}$outside -max 875 $stream_outputs
set_output_delay {*}$outside -min -50 $stream_outputs

set_input_delay  {*}$outside -max 875 $scan_inputs
set_input_delay  {*}$outside -min -14 $scan_inputs
set_output_delay {*}$outside -max 875 $scan_outputs
set_output_delay {*}$outside -min -50 $scan_outputs
