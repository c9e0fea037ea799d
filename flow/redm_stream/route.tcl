source flow/common.tcl
source flow/redm_stream/corners.tcl
set build [expr {[info exists ::env(STREAM_BUILD)] ? $::env(STREAM_BUILD) : "build/redm_stream"}]
read_db $build/cts.odb
read_repair_corners
set ::clock_tree_built 1
read_constraints flow/redm_stream.sdc
set_wire_estimates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# TOP BAND
# M6 stays free over the south band of the partition, from the pin edge to
# 37.576 um. The top runs its horizontal wires there, since the channels
# alone could not carry them (11,376 gcell edges of overflow without the
# band), and reaches each pin by a via from M6 onto the M5 pin. The partition
# used M6 little below 40 um, where its logic stands, and reaches its pins
# from their inner end. The band's edges sit where the old pin strip's did
# against the M6 tracks: the abstract's blockage starts 0.036 um and this
# obstruction ends 0.008 um below a track (37.584 um here, 0.336 um for the
# strip), so that the via pads on the next track up clear the obstruction
# by M6's corner spacing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_top [expr {round(37.576 * $dbu)}]
set die [$block getDieArea]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] \
  [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $band_top}]

# GLOBAL ROUTE
# Signals stay on M2 to M6, below the top's M7 crossings, and the clock on
# M4 to M6.
set_routing_layers -signal M2-M6 -clock M4-M6
foreach layer {M1 M2 M3 M4 M5 M6} {
  set_global_routing_layer_adjustment $layer 0.25
}
global_route -congestion_report_file $build/congestion.rpt -verbose

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min

# REPAIR
# Two rounds, each legalised and routed again, because the first round's
# hold buffers and rerouted nets cost up to 15 ps of setup at the SRAM write
# data. Slew is repaired with a 15% margin, because the extracted routes of
# the first final database put 35 pins up to 14% over the limit that the
# global routes had met. The hold margin is 15 ps, because hold inside a
# partition reads a few ps worse in flat timing than alone, and the first
# final database kept only 6.1 ps. Electrical and hold repair run with the test controls free, so that
# the scan enable keeps its buffering and the shift paths their hold. Setup
# repair runs again after hold repair to win back what the hold buffers took.
proc repair_round {build round hold_margin setup_margin} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 15
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -setup_margin $setup_margin
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -setup_margin $setup_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/congestion_repair$round.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_tns
  report_worst_slack -min
}
repair_round $build 1 15 15
repair_round $build 2 15 5
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so both report nothing here.
check_antennas
repair_antennas

# DETAILED ROUTE
# The first run came down to 6 markers by the sixth pass and held there
# through the twenty-first, at three to four minutes a pass. The pass count is
# bounded so that a stalled run still writes its markers for the check below,
# and the database before detailed routing is kept for a second attempt.
write_db $build/global_route.odb
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 12 -verbose 1
write_db $build/route.odb

# ROUTING CHECK
# A missing report fails. Markers that the router leaves are counted and
# printed, and the stage goes on to the final database, so that sign-off's
# routing check judges them and an ECO stage can clear them.
set report [open $build/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "route.tcl: $markers routing violations in $build/route_drc.rpt"
check_antennas
