source flow/common.tcl
source flow/zircon_redm/timing.tcl
set dir [top_dir]
read_db $dir/cts.odb
read_top_corners {SS FF}
suppress_message STA 1062
set ::clock_tree_built 1
read_constraints flow/zircon_redm.sdc
set_propagated_clock [all_clocks]
set_wire_estimates
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARTITIONS AS CORE CELLS
# The global router takes an instance of a BLOCK master as blocked on every
# routing layer, whatever its obstructions say, so with the partitions as
# BLOCKs it saw no M7 over them (790,640 M7 resources against 3,961,383 as
# CORE) and routed every crossing on blocked M3 and M5. The partition's
# abstract blocks M1 to M6 with obstructions, which the router reads either
# way, so the master is a CORE cell while this stage routes and a BLOCK again
# before the database is written.
set partition_master [[ord::get_db] findMaster redm_stream]
$partition_master setType CORE

# GLOBAL ROUTE
# M8 and M9 carry the grid only.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
# No macro extension: two gcells (1.14 um) beside each partition took a fifth
# of each 12 um channel, and the overflow on the same tree database fell from
# 148,366 to 90,146 gcell edges without it.

# The tree builder gave 370 clock nets a double-spacing rule, which the thin
# channels cannot hold: the router took the rules off a batch at a time, each
# batch after another set of congestion rounds. They are taken off here.
set rules 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rules
  }
}
puts "global_route.tcl: non-default rules taken off $rules nets"
# Overflow does not stop the router here, so that the cut is judged first.
file delete -force $dir/global_route_congestion.rpt
global_route -congestion_iterations 10 -congestion_report_file $dir/global_route_congestion.rpt -verbose \
  -allow_congestion

# EGRESS CUT
# The cut is the middle of the channel between columns 2 and 3. Each
# horizontal channel is judged there by the router's own usage over capacity
# of the horizontal edges (the heat map, one value for each gcell), and by the
# nets whose guides cross the cut on M2, M4 and M6 against the tracks there.
set columns {}
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "redm_stream"} continue
  set box [$inst getBBox]
  lappend columns [list [$box xMin] [$box xMax]]
  lappend rows [list [$box yMin] [$box yMax]]
}
set columns [lsort -unique -integer -index 0 $columns]
set rows [lsort -unique -integer -index 0 $rows]
if {[llength $columns] != 4 || [llength $rows] != 2} {
  error "global_route.tcl: partitions in [llength $columns] columns and [llength $rows] rows"
}
set cut [expr {([lindex $columns 2 1] + [lindex $columns 3 0]) / 2}]
set die [$block getDieArea]
set channels [list \
  south [list [$die yMin] [lindex $rows 0 0]] \
  middle [list [lindex $rows 0 1] [lindex $rows 1 0]] \
  north [list [lindex $rows 1 1] [$die yMax]]]

gui::set_heatmap Routing Direction Horizontal
gui::dump_heatmap Routing $dir/congestion_horizontal.csv

set cut_um [expr {$cut / double($dbu)}]
set usage {}
set input [open $dir/congestion_horizontal.csv]
gets $input
while {[gets $input line] >= 0} {
  lassign [split $line ,] x0 y0 x1 y1 value
  if {$x0 > $cut_um || $x1 <= $cut_um} continue
  set y [expr {($y0 + $y1) / 2.0}]
  dict for {channel span} $channels {
    lassign $span south north
    if {$y * $dbu > $south && $y * $dbu < $north} {
      dict lappend usage $channel $value
    }
  }
}
close $input

set horizontal {M2 M4 M6}
set crossings {}
set guides 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    incr guides
    set layer [[$guide getLayer] getName]
    if {$layer ni $horizontal} continue
    set box [$guide getBox]
    if {[$box xMin] >= $cut || [$box xMax] <= $cut} continue
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict for {channel span} $channels {
      lassign $span south north
      if {$y > $south && $y < $north} {
        dict incr crossings $channel,$layer
      }
    }
  }
}

if {!$guides} {
  error "global_route.tcl: the global route left no guides in the database"
}
set lines [list [format "cut at x = %.2f um, between columns 2 and 3" $cut_um]]
lappend lines [format "%-8s %8s %8s %8s %8s %8s %8s %8s %8s" channel gcells "mean %" "max %" M2 M4 M6 nets tracks]
dict for {channel span} $channels {
  lassign $span south north
  set values [dict get $usage $channel]
  set nets 0
  set tracks 0
  set per_layer {}
  foreach layer $horizontal {
    set count [expr {[dict exists $crossings $channel,$layer] ? [dict get $crossings $channel,$layer] : 0}]
    incr nets $count
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set inside 0
    foreach y [$grid getGridY] {
      if {$y > $south && $y < $north} {
        incr inside
      }
    }
    incr tracks $inside
    lappend per_layer "$count/$inside"
  }
  lappend lines [format "%-8s %8d %8.1f %8.1f %8s %8s %8s %8d %8d" $channel [llength $values] \
    [mean $values] [tcl::mathfunc::max {*}$values] {*}$per_layer $nets $tracks]
}
set report [open $dir/congestion_cut.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

puts [exec python3 flow/zircon_redm/congestion.py $dir/congestion_horizontal.csv $dir/congestion.png $cut_um]

# OVERFLOW
set overflow 0
if {[file exists $dir/global_route_congestion.rpt]} {
  set input [open $dir/global_route_congestion.rpt]
  set overflow [regexp -all {violation type:} [read $input]]
  close $input
}
# Overflow left here is written down and the stage goes on, so that the
# first pass reaches a routed database and GDS; the detailed router's markers
# are then judged by sign-off's routing check.
puts "global_route.tcl: $overflow congested gcell edges left, see $dir/global_route_congestion.rpt"

# ANTENNAS
repair_antennas
check_antennas

# TIMING AT GLOBAL ROUTE
# The router gives no parasitics while overflow is left (EST-0005).
if {!$overflow} {
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 5 -format end
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

$partition_master setType BLOCK
write_db $dir/global_route.odb
