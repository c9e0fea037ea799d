source /opt/signoff/sdc.tcl

# MODE
# Sign-off sets SIGNOFF_MODE for each session. The flow leaves it unset and builds in func.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift capture mbist tap}} {
  error "zircon_redm.sdc: no mode $mode at the top"
}

# CORE CLOCK
if {$mode eq "shift"} {
  set core_period 10000.0
} else {
  set core_period 904.2
}
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# CONTROL CLOCK
# The clock controller passes the scan clock to ctl_clk undivided in shift.
if {$mode eq "shift"} {
  set control_divider 1
} else {
  set control_divider 2
}
create_generated_clock -name ctl_clk -source [get_ports clk] -divide_by $control_divider [get_ports ctl_clk]
set_clock_uncertainty -setup 25 [get_clocks ctl_clk]
set_clock_uncertainty -hold 8 [get_clocks ctl_clk]

# The chip's clock generator drives clk and ctl_clk on separate pins, so paths
# between them carry 20 ps of pin-to-pin skew on top of the uncertainty.
set_clock_uncertainty -setup 45 -from [get_clocks core_clk] -to [get_clocks ctl_clk]
set_clock_uncertainty -setup 45 -from [get_clocks ctl_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 28 -from [get_clocks core_clk] -to [get_clocks ctl_clk]
set_clock_uncertainty -hold 28 -from [get_clocks ctl_clk] -to [get_clocks core_clk]

# TAP CLOCK
if {$mode eq "shift"} {
  set tap_period 10000.0
} else {
  set tap_period 40000.0
}
create_clock -name tck -period $tap_period [get_ports tck]
set_clock_uncertainty -setup 25 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# TEST CONTROLS
switch $mode {
  shift   { set scan_enable 1; set test_enable 1 }
  capture { set scan_enable 0; set test_enable 1 }
  default { set scan_enable 0; set test_enable 0 }
}
# scan_en is static within a mode: high only while the chains shift.
set_case_analysis $scan_enable [get_ports scan_en]
# test_mode is static within a mode: high for shift and capture.
set_case_analysis $test_enable [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
# The ready outputs keep 10 fF, which covers their 5 fF budget in the
# functional modes and the 10 fF that every port carries in shift.
set_load 10 [all_outputs]
set_load 15 [get_ports {egr_tdata[*] egr_tvalid egr_tlast egr_tuser[*]}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# CORE CLOCK PORTS
set outside [at_mean_arrival core_clk]

# Ingress
set ingress_inputs [get_ports {ing*_tdata[*] ing*_tvalid ing*_tlast ing*_tuser[*]}]
set_input_delay {*}$outside -max 360 $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max 360 [get_ports {ing*_tready}]
set_output_delay {*}$outside -min 0 [get_ports {ing*_tready}]

# Egress
set egress_outputs [get_ports {egr_tdata[*] egr_tvalid egr_tlast egr_tuser[*]}]
set_output_delay {*}$outside -max 450 $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs
set_input_delay {*}$outside -max 450 [get_ports egr_tready]
set_input_delay {*}$outside -min 0 [get_ports egr_tready]

# Scan
set scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# CONTROL CLOCK PORTS
set outside [at_mean_arrival ctl_clk]

# AXI4-Lite
set csr_inputs [get_ports {csr_awaddr[*] csr_awvalid csr_wdata[*] csr_wstrb[*] csr_wvalid csr_bready csr_araddr[*] csr_arvalid csr_rready}]
set_input_delay {*}$outside -max 900 $csr_inputs
set_input_delay {*}$outside -min 0 $csr_inputs
set csr_outputs [get_ports {csr_awready csr_wready csr_bresp[*] csr_bvalid csr_arready csr_rdata[*] csr_rresp[*] csr_rvalid}]
set_output_delay {*}$outside -max 900 $csr_outputs
set_output_delay {*}$outside -min 0 $csr_outputs

# TAP CLOCK PORTS
set outside [at_mean_arrival tck]
set tap_budget [expr {0.4 * $tap_period}]
set_input_delay {*}$outside -max $tap_budget [get_ports {tdi tms}]
set_input_delay {*}$outside -min 0 [get_ports {tdi tms}]
set_output_delay {*}$outside -max $tap_budget [get_ports tdo]
set_output_delay {*}$outside -min 0 [get_ports tdo]

# ASYNCHRONOUS RESETS
set reset_pins [get_ports {rst_n ctl_rst_n trst_n}]
if {$mode in {shift capture}} {
  # The test controller holds every reset pin high through a scan test, and with test_mode high
  # the pins would otherwise drive their domains and the ready outputs directly.
  set_case_analysis 1 $reset_pins
} else {
  # Each reset pin is asynchronous and enters its own synchronizer or the TAP
  # clear, so it is bounded to one core period instead of timed to a clock.
  set_max_delay 904.2 -ignore_clock_latency -from $reset_pins
  # An asynchronous pin has no hold relation to any clock.
  set_false_path -hold -from $reset_pins
}

# TAP CROSSINGS
# tck is asynchronous to the core and control clocks and every crossing is
# synchronized, so those paths are bounded to one core period, not cut.
set_max_delay 904.2 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks {core_clk ctl_clk}]
# Same bound in the other direction, for the MBIST status read by the TAP.
set_max_delay 904.2 -ignore_clock_latency -from [get_clocks {core_clk ctl_clk}] -to [get_clocks tck]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks tck] -to [get_clocks {core_clk ctl_clk}]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks {core_clk ctl_clk}] -to [get_clocks tck]
