include = ["signoff/zircon_redm.limits.toml", "signoff/zircon_redm_power.toml"]
design = "designs/zircon_redm.json"

[files]
synth = "build/zircon_redm/synth.v"
odb = "build/zircon_redm/final.odb"
gds = "build/zircon_redm/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "redm_stream"
lef = "build/redm_stream/redm_stream.lef"
gds = "build/redm_stream/final.gds"
lib = { slow = "build/redm_stream/redm_stream_SS.lib", typical = "build/redm_stream/redm_stream_TT.lib", fast = "build/redm_stream/redm_stream_FF.lib" }

[[mode]]
name = "func"
sdc = ["flow/zircon_redm.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/zircon_redm.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/zircon_redm.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/zircon_redm.sdc"]

[[mode]]
name = "tap"
sdc = ["flow/zircon_redm.sdc"]

[[timing.port]]
name = "ing*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "egr_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "scan_*"
modes = ["func", "capture", "mbist", "tap"]
input_pct = [0, 40]
output_pct = [0, 40]

[[fault]]
name = "ungated_tready"
patch = "tests/faults/ungated_tready.patch"
command = "bash tests/run_reset_x.sh"
says = "RESET-X FAIL"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and the RTL joins scan_in and scan_out straight to the partitions"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, at each partition crossing and each clock change"
