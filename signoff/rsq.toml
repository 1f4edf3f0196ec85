include = "signoff/rsq.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["flow/rsq/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rsq/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

[[timing.port]]
name = "link_*"
modes = ["shift"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 1.3]
output_ns = [0.0, 1.3]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "s_axi_*"
load_ff = 6

[[macro]]
name = "rsq_part"
lef = "build/rsq_part/rsq_part.lef"
gds = "build/rsq_part/7_eco.gds"
lib = { slow = "build/rsq_part/rsq_part_ss.lib", typical = "build/rsq_part/rsq_part_tt.lib", fast = "build/rsq_part/rsq_part_ff.lib" }
report = "build/signoff/rsq_part/report.json"

[files]
synth = "build/rsq/1_synth.v"
odb = "build/rsq/7_eco.odb"
gds = "build/rsq/7_eco.gds"

[[allow]]
what = "unread_input"
names = ["s_axi_wstrb[*]"]
reason = "every register access is a whole 32-bit word and the byte strobes are ignored (doc/interface.rst, Registers)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage[*]_reg"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_reset_sync.stage[*]_reg"]
modes = ["func"]
reason = "the AXI reset asserts asynchronously and is released through a two-flop synchronizer on axi_clk"
