# ldpc_engine: the decoder engine partition, placed four times in ldpc_top

kind = "block"
kit = "asap7"

# twice the specification's size of about 14,000 placed instances, which
# replaced the first estimate of 25,000 once the engine was synthesized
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

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.010, 0.030]

[[goal]]
figure = "bench_pass_cycles"
max = 584

# outline at 56% utilization and an aspect within 1.5, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 13398
