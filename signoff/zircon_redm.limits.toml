kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

[timing]
max_delay_ns = 0.9042

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "mbist", "tap"]
period_ns = 0.9042
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ctl_clk"
modes = ["func", "capture", "mbist", "tap"]
period_ns = 1.8084
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "tck"
modes = ["func", "capture", "mbist", "tap"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "ing*"
modes = ["func", "capture", "mbist", "tap"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "egr_*"
modes = ["func", "capture", "mbist", "tap"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 15

[[timing.port]]
name = "csr_*"
modes = ["func", "capture", "mbist", "tap"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tdi"
modes = ["func", "shift", "capture", "mbist", "tap"]
input_pct = [0, 40]

[[timing.port]]
name = "tms"
modes = ["func", "shift", "capture", "mbist", "tap"]
input_pct = [0, 40]

[[timing.port]]
name = "tdo*"
modes = ["func", "shift", "capture", "mbist", "tap"]
output_pct = [0, 40]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_su_symbol_cycles"
max = 1700

[[goal]]
figure = "bench_mu2_symbol_cycles"
max = 3400

[[goal]]
figure = "bench_mbist_cycles"
max = 20000

[[goal]]
figure = "die_area_um2"
max = 247000
