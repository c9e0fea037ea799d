# Static drop of one supply net of the top at SS, fed at the bump feed points
# and loaded by the top's cells and by each partition at its sign-off power.
# flow/zircon_redm/ir_top.py runs it once for each net and judges the report.
source flow/common.tcl
source flow/zircon_redm/timing.tcl
set net $::env(IR_TOP_NET)
read_db $::env(IR_TOP_DB)
read_top_corners SS
suppress_message STA 1062
set ::clock_tree_built 1
read_constraints flow/zircon_redm.sdc
set_propagated_clock [all_clocks]

# The platform gives M8 and M9 no resistance; these are the extraction
# rules' values, and the capacitance does not enter a static analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-3
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-3

set_pdnsim_net_voltage -net $net -voltage $::env(IR_TOP_VOLTAGE)
set partitions [get_cells -quiet u_stream*]
if {[llength $partitions] != 8} {
  error "ir_top.tcl: [llength $partitions] partitions, expected 8"
}
foreach inst $partitions {
  set_pdnsim_inst_power -inst [get_full_name $inst] -power $::env(IR_TOP_PARTITION_W)
}
analyze_power_grid -net $net -vsrc $::env(IR_TOP_VSRC)
