# ==============================================================================
# chubut_dm.sdc : top-level constraints, functional mode
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk -period 1250 [get_ports clk]

# The AXI clock is clk through the gate that axi_clk_en opens in every other
# cycle, so it rises on every other clk edge and is high for half a clk cycle.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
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

# Functional mode: scan shift and the clock-gate test enable are off. The
# flow leaves both free, so that hold is repaired on the scan chains too.
# A partition's scan_out is its chain's end gated by scan_en, so it is low
# too. The partition's view cannot carry that gate, so the copies' pins are
# held here, as the flat netlist holds them.
if {![info exists ::env(FLOW_SCAN_PATHS_TIMED)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  set partition_scan_outs [get_pins -quiet u_part_*/scan_out[*]]
  if {[llength $partition_scan_outs]} {
    set_case_analysis 0 $partition_scan_outs
  }
}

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
# North and south streams on clk
# ------------------------------------------------------------------------------

set outside [at_mean_arrival clk]

set north_inputs  [get_ports {pl_in_valid pl_in_data[*] pl_out_ready}]
set north_outputs [get_ports {pl_in_ready pl_out_valid pl_out_data[*]}]
set south_inputs  [get_ports {amp_in_valid amp_in_data[*] amp_out_ready}]
set south_outputs [get_ports {amp_in_ready amp_out_valid amp_out_data[*]}]

set_input_delay  {*}$outside -max 500 $north_inputs
set_input_delay  {*}$outside -min 0   $north_inputs
set_output_delay {*}$outside -max 500 $north_outputs
set_output_delay {*}$outside -min 0   $north_outputs

set_input_delay  {*}$outside -max 560 $south_inputs
set_input_delay  {*}$outside -min 0   $south_inputs
set_output_delay {*}$outside -max 560 $south_outputs
set_output_delay {*}$outside -min 0   $south_outputs

set_input_delay  {*}$outside -max 500 [get_ports axi_clk_en]
set_input_delay  {*}$outside -min 0   [get_ports axi_clk_en]

# The chain input runs from the west edge to partitions up to 400 um away,
# which takes up to 330 ps at SS within the partition's 875 ps.
set_input_delay  {*}$outside -max 450 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 625 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
# AXI4-Lite on axi_clk
# ------------------------------------------------------------------------------

set axi_outside [at_mean_arrival axi_clk]

set axi_inputs  [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*]
                            s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
                            s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]

set_input_delay  {*}$axi_outside -max 1250 $axi_inputs
set_input_delay  {*}$axi_outside -min 0    $axi_inputs
set_output_delay {*}$axi_outside -max 1250 $axi_outputs
set_output_delay {*}$axi_outside -min 0    $axi_outputs

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Both resets are asserted asynchronously at their synchronizers and released
# through them. The bound makes assertion reach every synchronizer within one
# core clock cycle, and the hold check is dropped because the port has no
# clock edge to hold against.
#
# axi_rst_n also clears s_axi_bvalid and s_axi_rvalid as soon as it falls
# (AMBA AXI protocol specification, Section A3.1.2): it clears the AXI
# synchronizer's registers asynchronously, and their output closes the gate
# in front of each port. The timer follows no arc through an asynchronous
# clear, so that path has no delay here and no exception is set on it. The
# release reaches both ports from the synchronizer's last register on
# axi_clk, timed with the AXI output budget above.
set_input_delay 0 -clock clk [get_ports {core_rst_n axi_rst_n}]
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]

# While the flow leaves test_mode free, axi_rst_n also reaches s_axi_bvalid
# and s_axi_rvalid through the synchronizer's test-mode multiplexer, a path
# of shift alone, which the shift SDC bounds. With the bound above less the
# AXI output budget it would have to take 0 ps, which no path can, and the
# flow's repair chased it (-508 ps at the clock tree stage of the first build
# with the path). This bound leaves it the reset's 1,250 ps inside the block.
# Sign-off holds test_mode at 0, which cuts the path, and never reads it.
if {[info exists ::env(FLOW_SCAN_PATHS_TIMED)]} {
  set_max_delay 2500 -ignore_clock_latency -from [get_ports axi_rst_n] \
    -to [get_ports {s_axi_bvalid s_axi_rvalid}]
}
