source flow/common.tcl
read_db build/zircon_redm/pdn.odb
read_corner_libs SS
read_liberty build/redm_stream/redm_stream_SS.lib
read_constraints flow/zircon_redm.sdc
source flow/zircon_redm/prestitch.tcl
set_wire_estimates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# COLUMN CHANNELS
# The column channels carry wires only. Global placement put about 12,000
# cells in them, and the global route then joined cells in two column
# channels at the same height straight across the partition between them,
# where M2 to M6 have no tracks: 378,380 gcell edges of overflow. Moving the
# cells out after global placement cost the placement 640 ps of setup. So
# each column channel segment between two partitions loses its rows here,
# with their tap and end cells, and neither the placer nor the legalizer
# finds a site there, for the repairs' and the clock tree's buffers too.
set stream_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "redm_stream"} {
    lappend stream_boxes [$inst getBBox]
  }
}
set column_edges [lsort -integer -unique [lmap box $stream_boxes {$box xMin}]]
set row_edges [lsort -integer -unique [lmap box $stream_boxes {$box yMin}]]
if {[llength $column_edges] != 4 || [llength $row_edges] != 2} {
  error "global_place.tcl: partitions stand in [llength $column_edges] columns and [llength $row_edges] rows"
}
set column_blocks {}
foreach box $stream_boxes {
  set east [$box xMax]
  set index [lsearch -integer -sorted -bisect $column_edges $east]
  set west_of_next [lindex $column_edges [expr {$index + 1}]]
  if {$west_of_next eq ""} continue
  lappend column_blocks [list $east [$box yMin] $west_of_next [$box yMax]]
}
if {[llength $column_blocks] != 6} {
  error "global_place.tcl: [llength $column_blocks] column channel segments, expected 6"
}
# A row that crosses a segment's end by a fraction of a row goes too: the
# placement check failed 24 tap and end cells on such rows (DPL-0004).
set removed_rows 0
set removed_cells 0
foreach segment $column_blocks {
  lassign $segment west south east north
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $west && [$box xMax] <= $east && [$box yMax] > $south && [$box yMin] < $north} {
      odb::dbRow_destroy $row
      incr removed_rows
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box xMin] >= $west && [$box xMax] <= $east && [$box yMax] > $south && [$box yMin] < $north} {
      if {![string match TAPCELL* [$master getName]]} {
        error "global_place.tcl: [$inst getName] ([$master getName]) stands in a column channel segment"
      }
      odb::dbInst_destroy $inst
      incr removed_cells
    }
  }
}
puts "global_place.tcl: $removed_rows rows and $removed_cells tap and end cells removed from [llength $column_blocks] column channel segments"

# GLOBAL PLACEMENT
# The partitions are fixed macros over cut rows, so the cells can only land
# in the horizontal channels and the west and east channels. The slices of
# the egress stall buffer are left to the placer, which pulls them towards
# the egress register. Fences that held each slice under its partition made
# the placer diverge once the column channels had no rows (overflow 0.73,
# HPWL 1.9e7 um from iteration 400 on), as did a second pass with the fenced
# cells fixed where a first pass with rows had put them.
global_placement -timing_driven -density 0.6
global_connect
write_db build/zircon_redm/global_place.odb
