# ============================================================================
# chubut_dm.toml  Sign-off configuration of the top level
# ============================================================================

include = "signoff/chubut_dm.limits.toml"
design  = "designs/chubut_dm.json"
patience = 4

[files]
synth = "build/flow/top/results/asap7/chubut_dm/base/1_synth.v"
odb   = "build/flow/top/results/asap7/chubut_dm/base/6_final.odb"
gds   = "build/flow/top/results/asap7/chubut_dm/base/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's model ORs each write into the old word, which corrupts a reloaded table.
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "dm_partition"
lef  = "build/flow/partition/abstract/dm_partition.lef"
gds  = "build/flow/partition/results/asap7/dm_partition/base/6_final.gds"
lib  = { slow = "build/flow/partition/abstract/dm_partition_slow.lib", typical = "build/flow/partition/abstract/dm_partition_typical.lib", fast = "build/flow/partition/abstract/dm_partition_fast.lib" }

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

# Scan ports are static in func; half the core period keeps them timed.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.625]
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
