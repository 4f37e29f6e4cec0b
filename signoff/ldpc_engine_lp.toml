# release 1.3: release 2.1's engine, every memory macro clock gated by its
# access enable, laid out at the 1,067 MHz grade on release 1.2's outline
# and supply pins
include = ["signoff/ldpc_engine_lp.limits.toml", "signoff/ldpc_engine_lp.power.toml"]
design = "designs/ldpc_engine_lp.json"

[files]
synth = "build/ldpc_engine_lp/synth.v"
def = "build/ldpc_engine_lp/final.def"
gds = "build/ldpc_engine_lp/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/ldpc_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ldpc_engine_shift.sdc"]

# Every port but core_clk and scan_en meets a register next to its pin on
# both sides of the boundary, so each side has half of the period.
[[timing.port]]
name = "ld_*"
modes = ["func"]
input_ns = [0.0, 0.4685]
output_ns = [0.0, 0.4685]

[[timing.port]]
name = "ul_*"
modes = ["func"]
input_ns = [0.0, 0.4685]
output_ns = [0.0, 0.4685]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.4685]

[[timing.port]]
name = "st_idle"
modes = ["func"]
output_ns = [0.0, 0.4685]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.4685]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4685]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4685]

# in shift every port but the clock has half of the 10 ns period, scan_en too
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and scan_out is tied low in the RTL"

# the committed table follows the abstract and the memories' additions of
# the engine's power run
[[rebuilt]]
committed = "signoff/ldpc_engine_lp.power.toml"
built = "build/power_tables/ldpc_engine_lp.power.toml"
