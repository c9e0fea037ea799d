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
if {$mode ni {func shift capture mbist}} {
  error "redm_stream.sdc: no mode $mode in the partition"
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
# Every port meets a top flop or channel pipeline flop a short wire away. The
# abstract is written without the drivers, which write_timing_model would
# count into every arc.
if {![info exists ::abstract_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they take twice the margin of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# CORE CLOCK PORTS
set outside [at_mean_arrival core_clk]

# Ingress
set ingress_inputs [get_ports {ing_tdata[*] ing_tvalid ing_tlast ing_tuser[*]}]
set_input_delay {*}$outside -max 460 $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max 460 [get_ports ing_tready]
set_output_delay {*}$outside -min 0 [get_ports ing_tready]

# Sequencer, Gold, queue output, BIST and reset
set neighbour_inputs [get_ports {rst_n seq_list_valid seq_list_data[*] seq_start seq_symbol[*] seq_dmrs seq_drop gold_valid gold_bits[*] out_pop bist_start}]
set_input_delay {*}$outside -max 550 $neighbour_inputs
set_input_delay {*}$outside -min 0 $neighbour_inputs
set neighbour_outputs [get_ports {seq_head_valid seq_head_tag[*] seq_rx_valid seq_rx_tag[*] seq_done seq_err_short seq_err_long gold_credit out_data[*] out_written[*] bist_busy bist_done bist_fail[*]}]
set_output_delay {*}$outside -max 550 $neighbour_outputs
set_output_delay {*}$outside -min 0 $neighbour_outputs

# Scan
set scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
