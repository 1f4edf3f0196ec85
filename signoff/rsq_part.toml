include = "signoff/rsq_part.limits.toml"
design = "designs/rsq_part.json"

[[mode]]
name = "func"
sdc = ["flow/rsq_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rsq_part/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

[[timing.port]]
name = "link_data*"
input_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "link_valid*"
input_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "link_sop*"
input_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "grant_*"
input_ns = [0.0, 0.800]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "epoch*"
input_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "force_*"
input_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "thru_in_*"
input_ns = [0.0, 0.220]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "thru_out_*"
output_ns = [0.0, 0.621]
load_ff = 4

[[timing.port]]
name = "cell_*"
output_ns = [0.0, 0.941]
load_ff = 4

[[timing.port]]
name = "head_*"
output_ns = [0.0, 0.991]
load_ff = 4

[[timing.port]]
name = "link_version*"
output_ns = [0.0, 0.265]
load_ff = 4

[[timing.port]]
name = "link_oldest*"
output_ns = [0.0, 0.265]
load_ff = 4

[[timing.port]]
name = "event_*"
output_ns = [0.0, 0.265]
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[files]
synth = "build/rsq_part/1_synth.v"
odb = "build/rsq_part/7_eco.odb"
gds = "build/rsq_part/7_eco.gds"
