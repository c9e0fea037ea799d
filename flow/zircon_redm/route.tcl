source flow/common.tcl
source flow/zircon_redm/timing.tcl
set dir [top_dir]
read_db $dir/global_route.odb

# DETAILED ROUTE
# The guides of the global route are in the database. Threads are those of
# the session, which the Makefile pins to four.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -verbose 1
check_antennas
write_db $dir/route.odb
