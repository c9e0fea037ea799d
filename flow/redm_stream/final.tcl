source flow/common.tcl
source flow/redm_stream/corners.tcl
set build [expr {[info exists ::env(STREAM_BUILD)] ? $::env(STREAM_BUILD) : "build/redm_stream"}]
read_db $build/eco.odb

# TOP BAND
# The route stage's M6 obstruction along the pin edge only keeps the router
# off the band that the top uses. It is no layout shape, and left in the
# database the routing check counts the partition's wires beside it as
# spacing violations.
set block [ord::get_db_block]
set obstructions [$block getObstructions]
if {[llength $obstructions] != 1} {
  error "final.tcl: [llength $obstructions] obstructions in the routed database, expected the band alone"
}
odb::dbObstruction_destroy [lindex $obstructions 0]

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# OUTPUTS
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $build/final.odb
write_def $build/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/final.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef

# REPORTS
# The SPEF is read ahead of the constraints, whose port delays take the
# mean register arrival of the routed tree.
read_repair_corners
read_spef -corner SS $build/final.spef
read_spef -corner FF $build/final.spef
set ::clock_tree_built 1
read_constraints flow/redm_stream.sdc
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
foreach corner {SS FF} {
  report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
unset_case_analysis [get_ports {scan_en test_mode}]
puts "final.tcl: test controls free"
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format end
