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

# PORTS THAT THE PARTITION DOES NOT READ
[[allow]]
what = "unread_input"
names = ["seq_list_data[0]", "seq_list_data[1]", "seq_list_data[2]", "seq_list_data[3]"]
reason = "bits 3:0 of a list entry carry the allocation index, which only the top's tag generator uses; the partition keeps the port whole so that every copy has the top's list word"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's reset arrives synchronized from the top, which holds it in test mode, so no partition flop needs test_mode; the port stays for the scan interface that the integration notes give every partition"
