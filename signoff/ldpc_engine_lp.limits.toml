# ldpc_engine at the 1,067 MHz grade with memory clock gating: the decoder
# engine partition of release 1.3, placed four times in ldpc_top

kind = "block"
kit = "asap7"

# twice the specification's size of about 14,000 placed instances, as in
# release 1.2
cells = 28000

[limits]
# the gated engine's share of the 3% static drop a rail, as in release 2.1;
# the top has the other 2.35%
ir_drop_pct = 0.65

[routing]
top_layer = "M6"

# shift first: the first entry that matches binds
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# half the 2,133 MT/s NAND bus rate
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.010, 0.030]

[[goal]]
figure = "bench_pass_cycles"
max = 584

# the outline of release 1.2, at 56% utilization and an aspect within 1.5
[[goal]]
figure = "die_area_um2"
max = 13398
