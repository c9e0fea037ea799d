source flow/common.tcl
source flow/zircon_redm/timing.tcl
set dir [top_dir]
read_db $dir/global_route.odb

# DETAILED ROUTE
# The guides of the global route are in the database. Threads are those of
# the session, which the Makefile pins to twelve. With the partitions' M6
# band the global route leaves only a few gcells over at the pins, so the
# router runs on to its end. The pass limit keeps a stalled run finite, and
# it still writes its markers for sign-off.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $dir/route_drc.rpt -droute_end_iter 20 -verbose 1
check_antennas
write_db $dir/route.odb

# ROUTING CHECK
set report [open $dir/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "route.tcl: $markers routing violations in $dir/route_drc.rpt"
