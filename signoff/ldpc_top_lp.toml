# release 1.3: the top of release 2.1, every memory macro clock gated by its
# access enable, laid out at the 1,067 MHz grade on release 1.2's ports,
# pins, outline and macros
include = ["signoff/ldpc_top_lp.limits.toml", "signoff/ldpc_top_lp.power.toml"]
design = "build/ldpc_top_lp/source/design.json"

[files]
synth = "build/ldpc_top_lp/synth.v"
def = "build/ldpc_top_lp/final.def"
gds = "build/ldpc_top_lp/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/ldpc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/ldpc_top.sdc"]

# the functional ports keep their budgets in shift mode
[[timing.port]]
name = "rd_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "cd_*"
modes = ["shift"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# the scan ports keep the tester's share of the period, a fifth, in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1874]
output_ns = [0.0, 0.1874]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "ldpc_engine"
lef = "build/ldpc_engine_lp/ldpc_engine.lef"
gds = "build/ldpc_engine_lp/final.gds"
lib = { slow = "build/ldpc_engine_lp/ldpc_engine_slow.lib", typical = "build/ldpc_engine_lp/ldpc_engine_typical.lib", fast = "build/ldpc_engine_lp/ldpc_engine_fast.lib" }
report = "build/signoff/ldpc_engine_lp/report.json"

# the register port is word-addressed, and no writable register is wider than 16 bits
[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "csr_addr[1:0] select a byte within a 32-bit word and no register decodes them; no writable register is wider than 16 bits, so csr_wdata[31:16] is never stored, as the interface specification states"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
reason = "outside resets, each into the reset synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_resets.u_core_reset_sync.stage2", "u_resets.u_reg_reset_sync.stage2"]
reason = "each domain's synchronized reset, a level that the other domain reads"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_crossing.config_toggle", "u_core_crossing.config_acknowledge", "u_core_crossing.result_toggle", "u_reg_crossing.result_acknowledge"]
reason = "toggles that announce and acknowledge held configuration and results"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_crossing.engines_idle"]
reason = "engine idle flags for STATUS, levels read one bit at a time"

[[crossing]]
scheme = "qualified"
from = ["u_reg_crossing.config_held", "u_core_crossing.result_held"]
reason = "held data, loaded when the synchronized toggle has changed and held until acknowledged"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains are stitched after placement, and the engine chains pass through"

# The failure flag exists only in release 1.2's patch of the register block,
# so each fault patches that patch and the release's copy is made again.
[[fault]]
patch = "tests/cases/failure_flag_cleared_by_write.patch"
build = "make -B source-1067-lp"
fails = "bench"

[[fault]]
patch = "tests/cases/failure_flag_edge_failure_lost.patch"
build = "make -B source-1067-lp"
fails = "bench"

[[fault]]
patch = "tests/cases/failure_flag_cleared_by_core_reset.patch"
build = "make -B source-1067-lp"
fails = "bench"

[[fault]]
patch = "tests/cases/failure_flag_set_by_every_codeword.patch"
build = "make -B source-1067-lp"
fails = "bench"

[[fault]]
patch = "tests/cases/failure_flag_read_after_clear.patch"
build = "make -B source-1067-lp"
fails = "bench"

[[fault]]
patch = "tests/cases/failure_flag_read_one_late.patch"
build = "make -B source-1067-lp"
fails = "bench"

[[fault]]
patch = "tests/cases/failure_flag_cleared_by_any_read.patch"
build = "make -B source-1067-lp"
fails = "bench"
