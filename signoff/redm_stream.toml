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
