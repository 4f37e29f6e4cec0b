# ldpc_engine at the 1,200 MHz grade: the decoder engine partition, placed four
# times in ldpc_top, with the function and outline of release 1.2

kind = "block"
kit = "asap7"

# twice the specification's size of about 14,000 placed instances, as at the
# 1,067 MHz grade
cells = 28000

[limits]
# the engine's share of the 3% static drop a rail; the top has the other 1.0%
ir_drop_pct = 2.0

[routing]
top_layer = "M6"

# shift first: the first entry that matches binds
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# half the 2,400 MT/s NAND bus rate
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

[[goal]]
figure = "bench_pass_cycles"
max = 584

# the outline of release 1.x, at 56% utilization and an aspect within 1.5
[[goal]]
figure = "die_area_um2"
max = 13398
