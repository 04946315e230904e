# ============================================================================
# dm_partition.toml  Sign-off configuration of the hardened partition
# ============================================================================

include = "signoff/dm_partition.limits.toml"
design  = "designs/dm_partition.json"

[files]
synth = "build/flow/partition/results/asap7/dm_partition/base/1_synth.v"
odb   = "build/flow/partition/results/asap7/dm_partition/base/6_final.odb"
gds   = "build/flow/partition/results/asap7/dm_partition/base/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's model ORs each write into the old word, which corrupts a reloaded table.
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/partition/dm_partition.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/partition/dm_partition_shift.sdc"]
