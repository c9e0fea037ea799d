include = "signoff/redm_stream.limits.toml"
design = "designs/redm_stream.json"

[files]
synth = "build/redm_stream/synth.v"
odb = "build/redm_stream/final.odb"
gds = "build/redm_stream/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/redm_stream.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/redm_stream.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/redm_stream.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/redm_stream.sdc"]

[[timing.port]]
name = "ing_*"
input_ns = [0.0, 0.46]
output_ns = [0.0, 0.46]

[[timing.port]]
name = "seq_*"
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "gold_*"
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "out_*"
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "bist_*"
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.55]

[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and the RTL ties scan_out low"
