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
# Benches
# ----------------------------------------------------------------------------

# Run control races that the main bench reaches only by chance: a CTRL write
# on a frame-completing edge, the table handshake and ERROR_COUNT saturation.
[[extra_bench]]
top      = "chubut_dm_control_tb"
files    = ["model/dm_model_pkg.sv", "tests/unit/top/chubut_dm_control_tb.sv"]
plusargs = ["+test=drain +seed=1", "+test=hold +seed=2", "+test=pending +seed=3", "+test=sweep +seed=4",
            "+test=partial +seed=6", "+test=saturation +seed=5"]
