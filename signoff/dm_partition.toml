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
# Scan
# ----------------------------------------------------------------------------

# The layout alone has the chains, so equivalence compares functional mode.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "two scan chains are stitched by location after global placement; each scan_out is gated by scan_en and stays 0 in func, as the RTL ties it"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/partition/dm_partition.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/partition/dm_partition_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The top takes 70% of the period on every registered partition port. The
# top delivers every stream input at least 20 ps after the mean register
# arrival, padding the few short paths near the hub itself, and the chain
# input keeps the older 14 ps lead (the specification, Section 7.2).
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.02, 0.875]
output_ns = [-0.05, 0.875]

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [-0.014, 0.875]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.2, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name       = "scan_in*"
modes      = ["shift"]
input_pct  = [0.0, 50.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 30.0

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

# The partition's own bench reaches its boundary directly, so pointer and
# grant corner cases count for coverage and mutants as well as the top's.
[[extra_bench]]
top      = "dm_partition_tb"
files    = ["model/dm_model_pkg.sv", "tests/unit/partition/dm_partition_tb.sv"]
plusargs = ["+test=traffic +seed=1", "+test=traffic +seed=2", "+test=workload +seed=3", "+test=boundary +seed=4",
            "+test=reset +seed=5", "+test=compositions +seed=6", "+test=errors +seed=7", "+test=tables +seed=8"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The kit's macro view with gated bank clocks gave 2.48 mW for all sixteen
# macros, below the 4.8 mW of the specification's 1.2 mW per read at the
# four table reads of a cycle. That 4.8 mW is added on top, 0.3 mW a macro,
# so that power and IR rest on at least the specification's current.
[power]
macro_mw.fakeram_256x64 = 0.3
