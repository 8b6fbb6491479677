# Scupper-VPC four-lane derivative, partition: two lines' rows at four lanes, two coefficient
# banks and a local scale copy. Same RTL as the two-lane partition, built with four lanes.
# Corners are the kit's defaults: SS (0.63 V, 100 C) for setup, FF for hold, TT for power.
kind = "block"
kit = "asap7"

# Planned size: twice the estimate of 24,000 cells a partition at four lanes.
cells = 48000

[limits]
# This level's share of the 3% static drop per rail.
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_128x64 = 1.0
