include = ["signoff/zircon_redm.limits.toml", "signoff/zircon_redm_power.toml"]
design = "designs/zircon_redm.json"

# The partition's model in the top's gate-level runs is its final netlist, so
# that the whole block runs as built and each partition flop takes the kit
# model's power-up evaluation: the RTL's reset flop sees no clear edge from
# a two-state random start (run record "Top gate-level bench from random
# starts"). Runs without a built partition (CI, the early run) pass its RTL.
[vars]
stream_model = "build/redm_stream/final.v"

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
model = ["$stream_model"]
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
hold = { scan_en = 0, "redm_stream/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement: each partition's scan_in is reached from the RTL's head flop through an entry lockup latch that only the final netlist has, and the partition reads it only while scan_en is high (its own sign-off proves it with scan_en held low and scan_in as an inserted port), so it is held in functional mode; each partition's scan_out returns through the top's flops to scan_out"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, at each partition crossing and each clock change"

# CONSTANT OUTPUTS AND UNREAD INPUTS
[[allow]]
what = "constant_output"
names = ["csr_bresp[0]", "csr_bresp[1]", "csr_rresp[0]", "csr_rresp[1]"]
reason = "every AXI4-Lite response is OKAY (interface specification, section AXI4-Lite control)"

[[allow]]
what = "constant_output"
names = ["egr_tuser[0]"]
reason = "bit 0 of the tag's subcarrier field is always 0: data beats start at subcarrier 4w or 4w+2 and pilot beats at 4w (interface specification, section Egress, table Egress tag)"

[[allow]]
what = "unread_input"
names = ["csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]"]
reason = "bits 30 to 21 of the write data belong to no register"

[[allow]]
what = "unread_input"
names = ["csr_wstrb"]
reason = "wstrb is ignored and a write always writes the whole register (interface specification, section AXI4-Lite control)"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.busy", "u_mbist.done", "u_tap.mbist_start"]
reason = "MBIST flags into tck and the TAP's start into core_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ctl_rst_n"]
to = ["u_ctl_reset_sync.u_stage1", "u_ctl_reset_sync.u_stage2"]
reason = "control reset, asserted asynchronously and released through its synchronizer on ctl_clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.u_stage1", "u_core_reset_sync.u_stage2", "u_egress_reset_sync.u_stage1", "u_egress_reset_sync.u_stage2", "u_ingress_reset_sync*.u_stage*"]
reason = "core reset, asserted asynchronously and released through the core, egress and ingress synchronizers on core_clk"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.ir", "u_tap.mbist_start", "u_tap.state", "u_tap.tdo"]
reason = "the TAP's test reset clears its controller, instruction register and start flag directly, as IEEE 1149.1 asks, and works with tck stopped (design review R4); it is released with TMS high, which holds the controller in Test-Logic-Reset across the first tck edges"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.result"]
to = ["u_tap.dr"]
reason = "the TAP captures the result only while the synchronized done flag is set, and the result holds still from done until the next start"

