# ==============================================================================
# chubut_dm_shift.sdc : top-level constraints, scan shift mode
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]

# test_mode holds the AXI clock gate open, so its output follows clk. OpenSTA
# passes no edge through a gate whose enable is held, so the gate output gets
# a clock of its own, or the AXI registers would go untimed.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 \
  [get_pins u_axi_clock_gate*/GCLK]

set_clock_uncertainty -setup 40 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold  10 [get_clocks {clk axi_clk}]

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan shift: every flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Port electrical
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# The partition abstract gives its pins no transition limit, so the kit's
# 320 ps is set on the whole design. The top's repair then holds it at the
# first cell behind every partition pin, where flat timing read up to 959 ps.
set_max_transition 320 [current_design]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

set inputs  [get_ports {axi_clk_en scan_in[*] pl_in_valid pl_in_data[*] pl_out_ready
                        amp_in_valid amp_in_data[*] amp_out_ready
                        s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                        s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set outputs [all_outputs]

set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 5000 $inputs
set_input_delay  {*}$outside -min 0    $inputs
set_output_delay {*}$outside -max 5000 $outputs
set_output_delay {*}$outside -min 0    $outputs

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# In test mode each reset port drives its domain's reset directly, so scan
# controls it. The bound holds its assertion to one shift cycle, and the
# hold check is dropped because the port has no clock edge to hold against.
# axi_rst_n also reaches s_axi_bvalid and s_axi_rvalid through the gates in
# front of them, and the bound holds that path less their output budget.
set_input_delay 0 -clock clk [get_ports {core_rst_n axi_rst_n}]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
