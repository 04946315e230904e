# chubut_dm: the specification's limits for the top level
kind = "block"
kit = "asap7"

# twice the planned 12,000 cells of the spine
cells = 24000

# the 3% static drop is shared: 2% at the top, 1% inside each partition
[limits]
ir_drop_pct = 2.0

# signals up to M7, supply on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# AXI clock, divided from the core clock
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.01, 0.04]

# core clock, functional mode
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.01, 0.04]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.04]

# north edge: payload to and from the client framer
[[timing.port]]
name = ["pl_in_*", "pl_out_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# south edge: amplitudes to the FEC encoder and from the FEC decoder
[[timing.port]]
name = ["amp_in_*", "amp_out_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

# east edge: AXI4-Lite on the divided clock
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# every port in scan shift: half the shift cycle outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# drive and load of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# 12.8 G amplitudes/s in each direction, from the workload run
[[goal]]
figure = "bench_match_gamps"
min = 12.8

[[goal]]
figure = "bench_dematch_gamps"
min = 12.8

# outline at RTL freeze: two partition columns, the spine, channels of at
# most 10 um and the keep-out gap
[[goal]]
figure = "die_area_um2"
max = 199910
