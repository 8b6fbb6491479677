# Scupper-VPC four-lane derivative, top level: the spine and its eight hardened four-lane
# partitions. Same RTL as the two-lane top, built with four lanes.
# Corners are the kit's defaults: SS (0.63 V, 100 C) for setup, FF for hold, TT for power.
kind = "block"
kit = "asap7"

# The spine's own logic; each partition is a hardened block with its own count.
cells = 28000

[limits]
# The 3% static drop per rail is shared: 2.0% here, 1.0% inside each partition.
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# Ingress inputs 425 ps and egress outputs 470 ps; the same budgets bind every other functional port.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_128x64 = 1.0
macro_mw.fakeram7_64x256 = 2.0

# Throughput: a block takes at most 1,536 cycles at 4 lanes.
[[goal]]
figure = "block_cycles_times_lanes"
value = "bench_block_cycles * bench_lanes"
max = 6144

# The derivative runs at four lanes: the bench reports its lane count.
[[goal]]
figure = "bench_lanes"
min = 4
max = 4
