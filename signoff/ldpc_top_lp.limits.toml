# ldpc_top at the 1,067 MHz grade with memory clock gating: shared top logic
# around four ldpc_engine partitions, with the function and outline of
# release 1.2

kind = "block"
kit = "asap7"

# twice the specification's size of about 8,800 placed cells of the top's own
# logic, which replaced the first estimate of 12,000
cells = 18000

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

# half the 2,133 MT/s NAND bus rate
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.937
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

[[goal]]
figure = "bench_codeword_interval_cycles"
max = 876

[[goal]]
figure = "bench_pass_cycles"
max = 584

# isolated six-pass codeword, last rd_ beat to last cd_ beat: the memory
# change keeps every latency of the specification
[[goal]]
figure = "bench_codeword_latency_cycles"
min = 5097
max = 5097

# the 2:1 outline of release 1.2 around the 2 by 2 engine array with 12 um channels
[[goal]]
figure = "die_area_um2"
max = 89617
