# ldpc_top_x2: the two-engine derivative of release 2.1, shared top logic
# around two ldpc_engine partitions of the 1,200 MHz grade

kind = "block"
kit = "asap7"

# twice the derivative top's estimate of about 8,000 placed cells of its own
# logic (the four-engine top places about 8,800)
cells = 16000

[limits]
# the top's share of the 3% static drop a rail; each gated engine has the
# other 0.65%
ir_drop_pct = 2.35

[routing]
top_layer = "M7"

# shift first: the first entry that matches binds
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# half the 2,400 MT/s NAND bus rate, as the engines of the 1,200 MHz grade
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.030]

# scan ports at the tester's 100 MHz shift clock
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# read data from the flash channel sequencer
[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# corrected data toward the distant buffer manager
[[timing.port]]
name = "cd_*"
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# register port (csr_) on reg_clk
[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# every other port, and every port in the modes above that leave it out
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# two engines at the four-engine block's bound of 876 cycles each
[[goal]]
figure = "bench_codeword_interval_cycles"
max = 1752

[[goal]]
figure = "bench_pass_cycles"
max = 584

# isolated six-pass codeword, last rd_ beat to last cd_ beat, as specified
[[goal]]
figure = "bench_codeword_latency_cycles"
min = 5097
max = 5097

# both engines in one row over the RAM band on a 2:1 die of about 51,800 um2,
# against 89,617 um2 for the four-engine block
[[goal]]
figure = "die_area_um2"
max = 55000
