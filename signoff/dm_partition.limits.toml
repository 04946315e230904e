# dm_partition: the specification's limits for the hardened partition
kind = "block"
kit = "asap7"

# twice the planned 22,000 cells of one partition
cells = 44000

# the 3% static drop is shared: 1% inside the partition, 2% at the top
[limits]
ir_drop_pct = 1.0

# signal routing on M2 to M6, and no supply above M6, so the top keeps M7
[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# outline at RTL freeze: 54% of the area left by macros and halos
[[goal]]
figure = "die_area_um2"
max = 17902
