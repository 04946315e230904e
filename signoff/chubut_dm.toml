# ============================================================================
# chubut_dm.toml  Sign-off configuration of the top level
# ============================================================================

include = "signoff/chubut_dm.limits.toml"
design  = "designs/chubut_dm.json"
patience = 4

[files]
synth = "build/flow/top/results/asap7/chubut_dm/base/1_synth.v"
odb   = "build/flow/top/results/asap7/chubut_dm/eco/6_final.odb"
gds   = "build/flow/top/results/asap7/chubut_dm/eco/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's model ORs each write into the old word, which corrupts a reloaded table.
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Views of the routed partition, one corner to a session.
[[macro]]
name = "dm_partition"
lef  = "build/flow/partition/views/dm_partition.lef"
gds  = "build/flow/partition/results/asap7/dm_partition/base/6_final.gds"
lib  = { slow = "build/flow/partition/views/dm_partition_slow.lib", typical = "build/flow/partition/views/dm_partition_typical.lib", fast = "build/flow/partition/views/dm_partition_fast.lib" }

# ----------------------------------------------------------------------------
# Inserted logic
# ----------------------------------------------------------------------------

# The RTL ties scan_out low and feeds each partition's scan_in from its port.
# The layout keeps that feed and stitches each chain on from the partition's
# scan_out through spine flops to a gate that holds scan_out low outside shift.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

# ----------------------------------------------------------------------------
# Allowed structure
# ----------------------------------------------------------------------------

# Registers are 32-bit words, so the byte offset within a word is never read.
[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "AXI4-Lite addresses are word aligned and the two byte-offset bits select nothing"

# The block answers OKAY (00) or SLVERR (10) only.
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "responses are OKAY or SLVERR, whose low bits are both 0"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/top/chubut_dm.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/top/chubut_dm_shift.sdc"]

# ----------------------------------------------------------------------------
# Budgets of ports that the limits leave open
# ----------------------------------------------------------------------------

[timing]
# The reset bound is one cycle of clk in each mode, so 10 ns in shift.
max_delay_ns = 10.0

# The chip's clock controller launches axi_clk_en from clk, and the AXI clock
# gate must take it with the same margin as a north input.
[[timing.port]]
name     = ["axi_clk_en"]
modes    = ["func"]
input_ns = [0.0, 0.5]

# Scan ports are static in func and stay timed. The chain input leaves the
# wire to the farthest partition its time within the partition's budget.
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.625]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "asynchronous assertion at a two-flop synchronizer of each domain"

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

# Run control races that the main bench reaches only by chance: a CTRL write
# on a frame-completing edge, the table handshake and ERROR_COUNT saturation.
[[extra_bench]]
top      = "chubut_dm_control_tb"
files    = ["model/dm_model_pkg.sv", "tests/unit/top/chubut_dm_control_tb.sv"]
plusargs = ["+test=drain +seed=1", "+test=hold +seed=2", "+test=pending +seed=3", "+test=sweep +seed=4",
            "+test=partial +seed=6", "+test=saturation +seed=5"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Bump feed points on the M9 straps, written by flow/top/bump_sources.tcl
# (make top-bumps) from the top's power grid. Each rail's bumps stand 50 um
# apart, and each 16 um pad feeds its strap at five points.
[power]
sources.VDD = [
  ["M9", 20.080, 16.210], ["M9", 20.080, 19.210], ["M9", 20.080, 22.210], ["M9", 20.080, 25.210], ["M9", 20.080, 28.210],
  ["M9", 20.080, 66.210], ["M9", 20.080, 69.210], ["M9", 20.080, 72.210], ["M9", 20.080, 75.210], ["M9", 20.080, 78.210],
  ["M9", 20.080, 116.210], ["M9", 20.080, 119.210], ["M9", 20.080, 122.210], ["M9", 20.080, 125.210], ["M9", 20.080, 128.210],
  ["M9", 20.080, 166.210], ["M9", 20.080, 169.210], ["M9", 20.080, 172.210], ["M9", 20.080, 175.210], ["M9", 20.080, 178.210],
  ["M9", 20.080, 216.210], ["M9", 20.080, 219.210], ["M9", 20.080, 222.210], ["M9", 20.080, 225.210], ["M9", 20.080, 228.210],
  ["M9", 20.080, 266.210], ["M9", 20.080, 269.210], ["M9", 20.080, 272.210], ["M9", 20.080, 275.210], ["M9", 20.080, 278.210],
  ["M9", 20.080, 316.210], ["M9", 20.080, 319.210], ["M9", 20.080, 322.210], ["M9", 20.080, 325.210], ["M9", 20.080, 328.210],
  ["M9", 20.080, 366.210], ["M9", 20.080, 369.210], ["M9", 20.080, 372.210], ["M9", 20.080, 375.210], ["M9", 20.080, 378.210],
  ["M9", 20.080, 416.210], ["M9", 20.080, 419.210], ["M9", 20.080, 422.210], ["M9", 20.080, 425.210], ["M9", 20.080, 428.210],
  ["M9", 70.080, 16.210], ["M9", 70.080, 19.210], ["M9", 70.080, 22.210], ["M9", 70.080, 25.210], ["M9", 70.080, 28.210],
  ["M9", 70.080, 66.210], ["M9", 70.080, 69.210], ["M9", 70.080, 72.210], ["M9", 70.080, 75.210], ["M9", 70.080, 78.210],
  ["M9", 70.080, 116.210], ["M9", 70.080, 119.210], ["M9", 70.080, 122.210], ["M9", 70.080, 125.210], ["M9", 70.080, 128.210],
  ["M9", 70.080, 166.210], ["M9", 70.080, 169.210], ["M9", 70.080, 172.210], ["M9", 70.080, 175.210], ["M9", 70.080, 178.210],
  ["M9", 70.080, 216.210], ["M9", 70.080, 219.210], ["M9", 70.080, 222.210], ["M9", 70.080, 225.210], ["M9", 70.080, 228.210],
  ["M9", 70.080, 266.210], ["M9", 70.080, 269.210], ["M9", 70.080, 272.210], ["M9", 70.080, 275.210], ["M9", 70.080, 278.210],
  ["M9", 70.080, 316.210], ["M9", 70.080, 319.210], ["M9", 70.080, 322.210], ["M9", 70.080, 325.210], ["M9", 70.080, 328.210],
  ["M9", 70.080, 366.210], ["M9", 70.080, 369.210], ["M9", 70.080, 372.210], ["M9", 70.080, 375.210], ["M9", 70.080, 378.210],
  ["M9", 70.080, 416.210], ["M9", 70.080, 419.210], ["M9", 70.080, 422.210], ["M9", 70.080, 425.210], ["M9", 70.080, 428.210],
  ["M9", 120.080, 16.210], ["M9", 120.080, 19.210], ["M9", 120.080, 22.210], ["M9", 120.080, 25.210], ["M9", 120.080, 28.210],
  ["M9", 120.080, 66.210], ["M9", 120.080, 69.210], ["M9", 120.080, 72.210], ["M9", 120.080, 75.210], ["M9", 120.080, 78.210],
  ["M9", 120.080, 116.210], ["M9", 120.080, 119.210], ["M9", 120.080, 122.210], ["M9", 120.080, 125.210], ["M9", 120.080, 128.210],
  ["M9", 120.080, 166.210], ["M9", 120.080, 169.210], ["M9", 120.080, 172.210], ["M9", 120.080, 175.210], ["M9", 120.080, 178.210],
  ["M9", 120.080, 216.210], ["M9", 120.080, 219.210], ["M9", 120.080, 222.210], ["M9", 120.080, 225.210], ["M9", 120.080, 228.210],
  ["M9", 120.080, 266.210], ["M9", 120.080, 269.210], ["M9", 120.080, 272.210], ["M9", 120.080, 275.210], ["M9", 120.080, 278.210],
  ["M9", 120.080, 316.210], ["M9", 120.080, 319.210], ["M9", 120.080, 322.210], ["M9", 120.080, 325.210], ["M9", 120.080, 328.210],
  ["M9", 120.080, 366.210], ["M9", 120.080, 369.210], ["M9", 120.080, 372.210], ["M9", 120.080, 375.210], ["M9", 120.080, 378.210],
  ["M9", 120.080, 416.210], ["M9", 120.080, 419.210], ["M9", 120.080, 422.210], ["M9", 120.080, 425.210], ["M9", 120.080, 428.210],
  ["M9", 170.080, 16.210], ["M9", 170.080, 19.210], ["M9", 170.080, 22.210], ["M9", 170.080, 25.210], ["M9", 170.080, 28.210],
  ["M9", 170.080, 66.210], ["M9", 170.080, 69.210], ["M9", 170.080, 72.210], ["M9", 170.080, 75.210], ["M9", 170.080, 78.210],
  ["M9", 170.080, 116.210], ["M9", 170.080, 119.210], ["M9", 170.080, 122.210], ["M9", 170.080, 125.210], ["M9", 170.080, 128.210],
  ["M9", 170.080, 166.210], ["M9", 170.080, 169.210], ["M9", 170.080, 172.210], ["M9", 170.080, 175.210], ["M9", 170.080, 178.210],
  ["M9", 170.080, 216.210], ["M9", 170.080, 219.210], ["M9", 170.080, 222.210], ["M9", 170.080, 225.210], ["M9", 170.080, 228.210],
  ["M9", 170.080, 266.210], ["M9", 170.080, 269.210], ["M9", 170.080, 272.210], ["M9", 170.080, 275.210], ["M9", 170.080, 278.210],
  ["M9", 170.080, 316.210], ["M9", 170.080, 319.210], ["M9", 170.080, 322.210], ["M9", 170.080, 325.210], ["M9", 170.080, 328.210],
  ["M9", 170.080, 366.210], ["M9", 170.080, 369.210], ["M9", 170.080, 372.210], ["M9", 170.080, 375.210], ["M9", 170.080, 378.210],
  ["M9", 170.080, 416.210], ["M9", 170.080, 419.210], ["M9", 170.080, 422.210], ["M9", 170.080, 425.210], ["M9", 170.080, 428.210],
  ["M9", 220.080, 16.210], ["M9", 220.080, 19.210], ["M9", 220.080, 22.210], ["M9", 220.080, 25.210], ["M9", 220.080, 28.210],
  ["M9", 220.080, 66.210], ["M9", 220.080, 69.210], ["M9", 220.080, 72.210], ["M9", 220.080, 75.210], ["M9", 220.080, 78.210],
  ["M9", 220.080, 116.210], ["M9", 220.080, 119.210], ["M9", 220.080, 122.210], ["M9", 220.080, 125.210], ["M9", 220.080, 128.210],
  ["M9", 220.080, 166.210], ["M9", 220.080, 169.210], ["M9", 220.080, 172.210], ["M9", 220.080, 175.210], ["M9", 220.080, 178.210],
  ["M9", 220.080, 216.210], ["M9", 220.080, 219.210], ["M9", 220.080, 222.210], ["M9", 220.080, 225.210], ["M9", 220.080, 228.210],
  ["M9", 220.080, 266.210], ["M9", 220.080, 269.210], ["M9", 220.080, 272.210], ["M9", 220.080, 275.210], ["M9", 220.080, 278.210],
  ["M9", 220.080, 316.210], ["M9", 220.080, 319.210], ["M9", 220.080, 322.210], ["M9", 220.080, 325.210], ["M9", 220.080, 328.210],
  ["M9", 220.080, 366.210], ["M9", 220.080, 369.210], ["M9", 220.080, 372.210], ["M9", 220.080, 375.210], ["M9", 220.080, 378.210],
  ["M9", 220.080, 416.210], ["M9", 220.080, 419.210], ["M9", 220.080, 422.210], ["M9", 220.080, 425.210], ["M9", 220.080, 428.210],
  ["M9", 270.080, 16.210], ["M9", 270.080, 19.210], ["M9", 270.080, 22.210], ["M9", 270.080, 25.210], ["M9", 270.080, 28.210],
  ["M9", 270.080, 66.210], ["M9", 270.080, 69.210], ["M9", 270.080, 72.210], ["M9", 270.080, 75.210], ["M9", 270.080, 78.210],
  ["M9", 270.080, 116.210], ["M9", 270.080, 119.210], ["M9", 270.080, 122.210], ["M9", 270.080, 125.210], ["M9", 270.080, 128.210],
  ["M9", 270.080, 166.210], ["M9", 270.080, 169.210], ["M9", 270.080, 172.210], ["M9", 270.080, 175.210], ["M9", 270.080, 178.210],
  ["M9", 270.080, 216.210], ["M9", 270.080, 219.210], ["M9", 270.080, 222.210], ["M9", 270.080, 225.210], ["M9", 270.080, 228.210],
  ["M9", 270.080, 266.210], ["M9", 270.080, 269.210], ["M9", 270.080, 272.210], ["M9", 270.080, 275.210], ["M9", 270.080, 278.210],
  ["M9", 270.080, 316.210], ["M9", 270.080, 319.210], ["M9", 270.080, 322.210], ["M9", 270.080, 325.210], ["M9", 270.080, 328.210],
  ["M9", 270.080, 366.210], ["M9", 270.080, 369.210], ["M9", 270.080, 372.210], ["M9", 270.080, 375.210], ["M9", 270.080, 378.210],
  ["M9", 270.080, 416.210], ["M9", 270.080, 419.210], ["M9", 270.080, 422.210], ["M9", 270.080, 425.210], ["M9", 270.080, 428.210],
  ["M9", 320.080, 16.210], ["M9", 320.080, 19.210], ["M9", 320.080, 22.210], ["M9", 320.080, 25.210], ["M9", 320.080, 28.210],
  ["M9", 320.080, 66.210], ["M9", 320.080, 69.210], ["M9", 320.080, 72.210], ["M9", 320.080, 75.210], ["M9", 320.080, 78.210],
  ["M9", 320.080, 116.210], ["M9", 320.080, 119.210], ["M9", 320.080, 122.210], ["M9", 320.080, 125.210], ["M9", 320.080, 128.210],
  ["M9", 320.080, 166.210], ["M9", 320.080, 169.210], ["M9", 320.080, 172.210], ["M9", 320.080, 175.210], ["M9", 320.080, 178.210],
  ["M9", 320.080, 216.210], ["M9", 320.080, 219.210], ["M9", 320.080, 222.210], ["M9", 320.080, 225.210], ["M9", 320.080, 228.210],
  ["M9", 320.080, 266.210], ["M9", 320.080, 269.210], ["M9", 320.080, 272.210], ["M9", 320.080, 275.210], ["M9", 320.080, 278.210],
  ["M9", 320.080, 316.210], ["M9", 320.080, 319.210], ["M9", 320.080, 322.210], ["M9", 320.080, 325.210], ["M9", 320.080, 328.210],
  ["M9", 320.080, 366.210], ["M9", 320.080, 369.210], ["M9", 320.080, 372.210], ["M9", 320.080, 375.210], ["M9", 320.080, 378.210],
  ["M9", 320.080, 416.210], ["M9", 320.080, 419.210], ["M9", 320.080, 422.210], ["M9", 320.080, 425.210], ["M9", 320.080, 428.210],
  ["M9", 370.080, 16.210], ["M9", 370.080, 19.210], ["M9", 370.080, 22.210], ["M9", 370.080, 25.210], ["M9", 370.080, 28.210],
  ["M9", 370.080, 66.210], ["M9", 370.080, 69.210], ["M9", 370.080, 72.210], ["M9", 370.080, 75.210], ["M9", 370.080, 78.210],
  ["M9", 370.080, 116.210], ["M9", 370.080, 119.210], ["M9", 370.080, 122.210], ["M9", 370.080, 125.210], ["M9", 370.080, 128.210],
  ["M9", 370.080, 166.210], ["M9", 370.080, 169.210], ["M9", 370.080, 172.210], ["M9", 370.080, 175.210], ["M9", 370.080, 178.210],
  ["M9", 370.080, 216.210], ["M9", 370.080, 219.210], ["M9", 370.080, 222.210], ["M9", 370.080, 225.210], ["M9", 370.080, 228.210],
  ["M9", 370.080, 266.210], ["M9", 370.080, 269.210], ["M9", 370.080, 272.210], ["M9", 370.080, 275.210], ["M9", 370.080, 278.210],
  ["M9", 370.080, 316.210], ["M9", 370.080, 319.210], ["M9", 370.080, 322.210], ["M9", 370.080, 325.210], ["M9", 370.080, 328.210],
  ["M9", 370.080, 366.210], ["M9", 370.080, 369.210], ["M9", 370.080, 372.210], ["M9", 370.080, 375.210], ["M9", 370.080, 378.210],
  ["M9", 370.080, 416.210], ["M9", 370.080, 419.210], ["M9", 370.080, 422.210], ["M9", 370.080, 425.210], ["M9", 370.080, 428.210],
  ["M9", 420.080, 16.210], ["M9", 420.080, 19.210], ["M9", 420.080, 22.210], ["M9", 420.080, 25.210], ["M9", 420.080, 28.210],
  ["M9", 420.080, 66.210], ["M9", 420.080, 69.210], ["M9", 420.080, 72.210], ["M9", 420.080, 75.210], ["M9", 420.080, 78.210],
  ["M9", 420.080, 116.210], ["M9", 420.080, 119.210], ["M9", 420.080, 122.210], ["M9", 420.080, 125.210], ["M9", 420.080, 128.210],
  ["M9", 420.080, 166.210], ["M9", 420.080, 169.210], ["M9", 420.080, 172.210], ["M9", 420.080, 175.210], ["M9", 420.080, 178.210],
  ["M9", 420.080, 216.210], ["M9", 420.080, 219.210], ["M9", 420.080, 222.210], ["M9", 420.080, 225.210], ["M9", 420.080, 228.210],
  ["M9", 420.080, 266.210], ["M9", 420.080, 269.210], ["M9", 420.080, 272.210], ["M9", 420.080, 275.210], ["M9", 420.080, 278.210],
  ["M9", 420.080, 316.210], ["M9", 420.080, 319.210], ["M9", 420.080, 322.210], ["M9", 420.080, 325.210], ["M9", 420.080, 328.210],
  ["M9", 420.080, 366.210], ["M9", 420.080, 369.210], ["M9", 420.080, 372.210], ["M9", 420.080, 375.210], ["M9", 420.080, 378.210],
  ["M9", 420.080, 416.210], ["M9", 420.080, 419.210], ["M9", 420.080, 422.210], ["M9", 420.080, 425.210], ["M9", 420.080, 428.210],
]
sources.VSS = [
  ["M9", 45.080, 41.210], ["M9", 45.080, 44.210], ["M9", 45.080, 47.210], ["M9", 45.080, 50.210], ["M9", 45.080, 53.210],
  ["M9", 45.080, 91.210], ["M9", 45.080, 94.210], ["M9", 45.080, 97.210], ["M9", 45.080, 100.210], ["M9", 45.080, 103.210],
  ["M9", 45.080, 141.210], ["M9", 45.080, 144.210], ["M9", 45.080, 147.210], ["M9", 45.080, 150.210], ["M9", 45.080, 153.210],
  ["M9", 45.080, 191.210], ["M9", 45.080, 194.210], ["M9", 45.080, 197.210], ["M9", 45.080, 200.210], ["M9", 45.080, 203.210],
  ["M9", 45.080, 241.210], ["M9", 45.080, 244.210], ["M9", 45.080, 247.210], ["M9", 45.080, 250.210], ["M9", 45.080, 253.210],
  ["M9", 45.080, 291.210], ["M9", 45.080, 294.210], ["M9", 45.080, 297.210], ["M9", 45.080, 300.210], ["M9", 45.080, 303.210],
  ["M9", 45.080, 341.210], ["M9", 45.080, 344.210], ["M9", 45.080, 347.210], ["M9", 45.080, 350.210], ["M9", 45.080, 353.210],
  ["M9", 45.080, 391.210], ["M9", 45.080, 394.210], ["M9", 45.080, 397.210], ["M9", 45.080, 400.210], ["M9", 45.080, 403.210],
  ["M9", 95.080, 41.210], ["M9", 95.080, 44.210], ["M9", 95.080, 47.210], ["M9", 95.080, 50.210], ["M9", 95.080, 53.210],
  ["M9", 95.080, 91.210], ["M9", 95.080, 94.210], ["M9", 95.080, 97.210], ["M9", 95.080, 100.210], ["M9", 95.080, 103.210],
  ["M9", 95.080, 141.210], ["M9", 95.080, 144.210], ["M9", 95.080, 147.210], ["M9", 95.080, 150.210], ["M9", 95.080, 153.210],
  ["M9", 95.080, 191.210], ["M9", 95.080, 194.210], ["M9", 95.080, 197.210], ["M9", 95.080, 200.210], ["M9", 95.080, 203.210],
  ["M9", 95.080, 241.210], ["M9", 95.080, 244.210], ["M9", 95.080, 247.210], ["M9", 95.080, 250.210], ["M9", 95.080, 253.210],
  ["M9", 95.080, 291.210], ["M9", 95.080, 294.210], ["M9", 95.080, 297.210], ["M9", 95.080, 300.210], ["M9", 95.080, 303.210],
  ["M9", 95.080, 341.210], ["M9", 95.080, 344.210], ["M9", 95.080, 347.210], ["M9", 95.080, 350.210], ["M9", 95.080, 353.210],
  ["M9", 95.080, 391.210], ["M9", 95.080, 394.210], ["M9", 95.080, 397.210], ["M9", 95.080, 400.210], ["M9", 95.080, 403.210],
  ["M9", 145.080, 41.210], ["M9", 145.080, 44.210], ["M9", 145.080, 47.210], ["M9", 145.080, 50.210], ["M9", 145.080, 53.210],
  ["M9", 145.080, 91.210], ["M9", 145.080, 94.210], ["M9", 145.080, 97.210], ["M9", 145.080, 100.210], ["M9", 145.080, 103.210],
  ["M9", 145.080, 141.210], ["M9", 145.080, 144.210], ["M9", 145.080, 147.210], ["M9", 145.080, 150.210], ["M9", 145.080, 153.210],
  ["M9", 145.080, 191.210], ["M9", 145.080, 194.210], ["M9", 145.080, 197.210], ["M9", 145.080, 200.210], ["M9", 145.080, 203.210],
  ["M9", 145.080, 241.210], ["M9", 145.080, 244.210], ["M9", 145.080, 247.210], ["M9", 145.080, 250.210], ["M9", 145.080, 253.210],
  ["M9", 145.080, 291.210], ["M9", 145.080, 294.210], ["M9", 145.080, 297.210], ["M9", 145.080, 300.210], ["M9", 145.080, 303.210],
  ["M9", 145.080, 341.210], ["M9", 145.080, 344.210], ["M9", 145.080, 347.210], ["M9", 145.080, 350.210], ["M9", 145.080, 353.210],
  ["M9", 145.080, 391.210], ["M9", 145.080, 394.210], ["M9", 145.080, 397.210], ["M9", 145.080, 400.210], ["M9", 145.080, 403.210],
  ["M9", 195.080, 41.210], ["M9", 195.080, 44.210], ["M9", 195.080, 47.210], ["M9", 195.080, 50.210], ["M9", 195.080, 53.210],
  ["M9", 195.080, 91.210], ["M9", 195.080, 94.210], ["M9", 195.080, 97.210], ["M9", 195.080, 100.210], ["M9", 195.080, 103.210],
  ["M9", 195.080, 141.210], ["M9", 195.080, 144.210], ["M9", 195.080, 147.210], ["M9", 195.080, 150.210], ["M9", 195.080, 153.210],
  ["M9", 195.080, 191.210], ["M9", 195.080, 194.210], ["M9", 195.080, 197.210], ["M9", 195.080, 200.210], ["M9", 195.080, 203.210],
  ["M9", 195.080, 241.210], ["M9", 195.080, 244.210], ["M9", 195.080, 247.210], ["M9", 195.080, 250.210], ["M9", 195.080, 253.210],
  ["M9", 195.080, 291.210], ["M9", 195.080, 294.210], ["M9", 195.080, 297.210], ["M9", 195.080, 300.210], ["M9", 195.080, 303.210],
  ["M9", 195.080, 341.210], ["M9", 195.080, 344.210], ["M9", 195.080, 347.210], ["M9", 195.080, 350.210], ["M9", 195.080, 353.210],
  ["M9", 195.080, 391.210], ["M9", 195.080, 394.210], ["M9", 195.080, 397.210], ["M9", 195.080, 400.210], ["M9", 195.080, 403.210],
  ["M9", 245.080, 41.210], ["M9", 245.080, 44.210], ["M9", 245.080, 47.210], ["M9", 245.080, 50.210], ["M9", 245.080, 53.210],
  ["M9", 245.080, 91.210], ["M9", 245.080, 94.210], ["M9", 245.080, 97.210], ["M9", 245.080, 100.210], ["M9", 245.080, 103.210],
  ["M9", 245.080, 141.210], ["M9", 245.080, 144.210], ["M9", 245.080, 147.210], ["M9", 245.080, 150.210], ["M9", 245.080, 153.210],
  ["M9", 245.080, 191.210], ["M9", 245.080, 194.210], ["M9", 245.080, 197.210], ["M9", 245.080, 200.210], ["M9", 245.080, 203.210],
  ["M9", 245.080, 241.210], ["M9", 245.080, 244.210], ["M9", 245.080, 247.210], ["M9", 245.080, 250.210], ["M9", 245.080, 253.210],
  ["M9", 245.080, 291.210], ["M9", 245.080, 294.210], ["M9", 245.080, 297.210], ["M9", 245.080, 300.210], ["M9", 245.080, 303.210],
  ["M9", 245.080, 341.210], ["M9", 245.080, 344.210], ["M9", 245.080, 347.210], ["M9", 245.080, 350.210], ["M9", 245.080, 353.210],
  ["M9", 245.080, 391.210], ["M9", 245.080, 394.210], ["M9", 245.080, 397.210], ["M9", 245.080, 400.210], ["M9", 245.080, 403.210],
  ["M9", 295.080, 41.210], ["M9", 295.080, 44.210], ["M9", 295.080, 47.210], ["M9", 295.080, 50.210], ["M9", 295.080, 53.210],
  ["M9", 295.080, 91.210], ["M9", 295.080, 94.210], ["M9", 295.080, 97.210], ["M9", 295.080, 100.210], ["M9", 295.080, 103.210],
  ["M9", 295.080, 141.210], ["M9", 295.080, 144.210], ["M9", 295.080, 147.210], ["M9", 295.080, 150.210], ["M9", 295.080, 153.210],
  ["M9", 295.080, 191.210], ["M9", 295.080, 194.210], ["M9", 295.080, 197.210], ["M9", 295.080, 200.210], ["M9", 295.080, 203.210],
  ["M9", 295.080, 241.210], ["M9", 295.080, 244.210], ["M9", 295.080, 247.210], ["M9", 295.080, 250.210], ["M9", 295.080, 253.210],
  ["M9", 295.080, 291.210], ["M9", 295.080, 294.210], ["M9", 295.080, 297.210], ["M9", 295.080, 300.210], ["M9", 295.080, 303.210],
  ["M9", 295.080, 341.210], ["M9", 295.080, 344.210], ["M9", 295.080, 347.210], ["M9", 295.080, 350.210], ["M9", 295.080, 353.210],
  ["M9", 295.080, 391.210], ["M9", 295.080, 394.210], ["M9", 295.080, 397.210], ["M9", 295.080, 400.210], ["M9", 295.080, 403.210],
  ["M9", 345.080, 41.210], ["M9", 345.080, 44.210], ["M9", 345.080, 47.210], ["M9", 345.080, 50.210], ["M9", 345.080, 53.210],
  ["M9", 345.080, 91.210], ["M9", 345.080, 94.210], ["M9", 345.080, 97.210], ["M9", 345.080, 100.210], ["M9", 345.080, 103.210],
  ["M9", 345.080, 141.210], ["M9", 345.080, 144.210], ["M9", 345.080, 147.210], ["M9", 345.080, 150.210], ["M9", 345.080, 153.210],
  ["M9", 345.080, 191.210], ["M9", 345.080, 194.210], ["M9", 345.080, 197.210], ["M9", 345.080, 200.210], ["M9", 345.080, 203.210],
  ["M9", 345.080, 241.210], ["M9", 345.080, 244.210], ["M9", 345.080, 247.210], ["M9", 345.080, 250.210], ["M9", 345.080, 253.210],
  ["M9", 345.080, 291.210], ["M9", 345.080, 294.210], ["M9", 345.080, 297.210], ["M9", 345.080, 300.210], ["M9", 345.080, 303.210],
  ["M9", 345.080, 341.210], ["M9", 345.080, 344.210], ["M9", 345.080, 347.210], ["M9", 345.080, 350.210], ["M9", 345.080, 353.210],
  ["M9", 345.080, 391.210], ["M9", 345.080, 394.210], ["M9", 345.080, 397.210], ["M9", 345.080, 400.210], ["M9", 345.080, 403.210],
  ["M9", 395.080, 41.210], ["M9", 395.080, 44.210], ["M9", 395.080, 47.210], ["M9", 395.080, 50.210], ["M9", 395.080, 53.210],
  ["M9", 395.080, 91.210], ["M9", 395.080, 94.210], ["M9", 395.080, 97.210], ["M9", 395.080, 100.210], ["M9", 395.080, 103.210],
  ["M9", 395.080, 141.210], ["M9", 395.080, 144.210], ["M9", 395.080, 147.210], ["M9", 395.080, 150.210], ["M9", 395.080, 153.210],
  ["M9", 395.080, 191.210], ["M9", 395.080, 194.210], ["M9", 395.080, 197.210], ["M9", 395.080, 200.210], ["M9", 395.080, 203.210],
  ["M9", 395.080, 241.210], ["M9", 395.080, 244.210], ["M9", 395.080, 247.210], ["M9", 395.080, 250.210], ["M9", 395.080, 253.210],
  ["M9", 395.080, 291.210], ["M9", 395.080, 294.210], ["M9", 395.080, 297.210], ["M9", 395.080, 300.210], ["M9", 395.080, 303.210],
  ["M9", 395.080, 341.210], ["M9", 395.080, 344.210], ["M9", 395.080, 347.210], ["M9", 395.080, 350.210], ["M9", 395.080, 353.210],
  ["M9", 395.080, 391.210], ["M9", 395.080, 394.210], ["M9", 395.080, 397.210], ["M9", 395.080, 400.210], ["M9", 395.080, 403.210],
]
