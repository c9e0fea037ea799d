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

# BACK-ROW PINS
# Each back-row ingress pin must leave its M7 track free of the supply straps
# over the front partition that its bit crosses (floorplan stage).
set m7 [[ord::get_db_tech] findLayer M7]
set front_straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m7} continue
      lappend front_straps [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
    }
  }
}
set front_south [lindex $row_edges 0]
set clearance [expr {round(0.5 * $dbu)}]
set pins_checked 0
foreach bterm [$block getBTerms] {
  if {![regexp {^ing([0-9]+)_} [$bterm getName] -> stream] || $stream % 2 == 0} continue
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  foreach strap $front_straps {
    lassign $strap x_min x_max y_min y_max
    if {$y_min > $front_south + $dbu || $y_max < $front_south + $dbu} continue
    if {$x > $x_min - $clearance && $x < $x_max + $clearance} {
      error "global_place.tcl: [$bterm getName] at [expr {$x / double($dbu)}] um lies under an M7 strap"
    }
  }
  incr pins_checked
}
puts "global_place.tcl: $pins_checked back-row ingress pins clear of the M7 straps"

# CHANNEL STAGES
# Each partition's reset, down, up and capture stages stand in the rows of its own
# channel nearest its pins, every flop as near the x of the pin that it takes
# or drives as the rows allow, and they are held while the global placer
# places the rest. Left to the placer, the stages of a partition spread over
# up to 350 um of channel, so that their 162 nets ran along the channels
# several times. The slices of the stall buffer stay with the placer: beside
# their partitions they missed setup by up to 73 ps on their pointer copies,
# and halfway to the egress pins they raised the global route's overflow.
proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Drivers are traced back through inverters and buffers, since every flop
# here has only QN, and loads forward through any gate (the reset bit passes
# the test-mode mux).
proc passes {inst} {
  return [regexp {^(INV|BUF|HB)} [[$inst getMaster] getName]]
}

proc net_driver {net {depth 0}} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {$depth < 3 && [passes $inst]} {
      return [net_driver [[$inst findITerm A] getNet] [expr {$depth + 1}]]
    }
    return $iterm
  }
  return NULL
}

proc partition_pin_load {net {depth 0}} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} {
      return $iterm
    }
  }
  if {$depth < 3} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isInputSignal] && ![$master isBlock] && ![$master isSequential]} {
        set output [$inst findITerm Y]
        if {$output eq "NULL"} continue
        set load [partition_pin_load [$output getNet] [expr {$depth + 1}]]
        if {$load ne "NULL"} {
          return $load
        }
      }
    }
  }
  return NULL
}

proc flop_pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# Free spans of each row of a band between west and east, in database
# units, around the cells that are already placed (taps and end caps).
proc free_spans {rows west east} {
  global fixed_cells
  set spans {}
  foreach row $rows {
    set box [$row getBBox]
    set row_west [expr {max($west, [$box xMin])}]
    set row_east [expr {min($east, [$box xMax])}]
    set taken {}
    foreach cell $fixed_cells {
      lassign $cell x_min y_min x_max y_max
      if {$y_min >= [$box yMax] || $y_max <= [$box yMin]} continue
      if {$x_max <= $row_west || $x_min >= $row_east} continue
      lappend taken [list $x_min $x_max]
    }
    set free {}
    set cursor $row_west
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span span_west span_east
      if {$span_west > $cursor} {
        lappend free [list $cursor $span_west]
      }
      set cursor [expr {max($cursor, $span_east)}]
    }
    if {$cursor < $row_east} {
      lappend free [list $cursor $row_east]
    }
    lappend spans [list $row $free]
  }
  return $spans
}

# Places cells, given as {inst target_x} pairs, in the rows of a band in
# order of target x, each at the free site nearest its target with the given
# share of the row left empty between cells. Returns the band's spans.
proc pack_cells {cells band spacing} {
  global site_width
  set placed 0
  set cells [lsort -integer -index 1 $cells]
  set row_count [llength $band]
  set cursors [lrepeat $row_count -1]
  set index 0
  foreach entry $cells {
    lassign $entry inst target
    set width [[$inst getMaster] getWidth]
    set step [expr {int(ceil($width * (1.0 + $spacing) / $site_width)) * $site_width}]
    set best ""
    for {set attempt 0} {$attempt < $row_count} {incr attempt} {
      set row_index [expr {($index + $attempt) % $row_count}]
      lassign [lindex $band $row_index] row free
      set origin [[$row getBBox] xMin]
      set cursor [lindex $cursors $row_index]
      set want [expr {max($target - $width / 2, $cursor)}]
      set want [expr {$origin + int(ceil(double($want - $origin) / $site_width)) * $site_width}]
      foreach span $free {
        lassign $span west east
        set x [expr {max($want, $origin + int(ceil(double($west - $origin) / $site_width)) * $site_width)}]
        if {$x + $width <= $east} {
          set cost [expr {abs($x + $width / 2 - $target)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $row_index $x $step]
          }
          break
        }
      }
    }
    if {$best eq ""} {
      error "global_place.tcl: no room for [$inst getName] in its band"
    }
    lassign $best cost row_index x step
    set row [lindex $band $row_index 0]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lset cursors $row_index [expr {$x + $step}]
    incr index
    incr placed
  }
  return $placed
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fixed_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  lappend fixed_cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set channel_rows {}
foreach row [$block getRows] {
  lappend channel_rows $row
}

# Rows of a box, nearest the given edge first.
proc band_rows {west south east north nearest} {
  global channel_rows
  set rows {}
  foreach row $channel_rows {
    set box [$row getBBox]
    if {[$box xMax] <= $west || [$box xMin] >= $east} continue
    if {[$box yMin] < $south || [$box yMax] > $north} continue
    lappend rows [list $row [$box yMin]]
  }
  set order [expr {$nearest eq "north" ? "-decreasing" : "-increasing"}]
  return [lmap entry [lsort -integer $order -index 1 $rows] {lindex $entry 0}]
}

set halo_dbu [expr {round(1.0 * $dbu)}]
set core [$block getCoreArea]
set query_placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "redm_stream"} continue
  regexp {([0-9]+)$} [$inst getName] -> stream
  set box [$inst getBBox]
  # Instance names keep the escaped brackets of the hierarchy.
  set prefix "g_channel\\\[$stream\\\]."
  set up {}
  set capture {}
  set down {}
  set up_target [dict create]
  foreach cell [$block getInsts] {
    set name [$cell getName]
    if {[string first $prefix $name] != 0} continue
    set unit [lindex [split [string range $name [string length $prefix] end] .] 0]
    if {$unit eq "u_down" || $unit eq "u_reset"} {
      set load [partition_pin_load [flop_pin $cell QN]]
      if {$load eq "NULL"} {
        error "global_place.tcl: $name drives no partition pin"
      }
      lappend down [list $cell [pin_x $load]]
    } elseif {$unit eq "u_up"} {
      set driver [net_driver [flop_pin $cell D]]
      if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock]} {
        error "global_place.tcl: $name takes no partition pin"
      }
      lappend up [list $cell [pin_x $driver]]
      dict set up_target [$cell getName] [pin_x $driver]
    } elseif {$unit eq "u_capture"} {
      lappend capture $cell
    } elseif {$unit ne "u_slice"} {
      error "global_place.tcl: $name belongs to no channel stage"
    }
  }
  if {![llength $up] || ![llength $down] || ![llength $capture]} {
    error "global_place.tcl: [$inst getName] has an empty channel stage"
  }

  # Capture flops follow their up flop.
  set capture_cells {}
  foreach cell $capture {
    set driver [net_driver [flop_pin $cell D]]
    set source [$driver getInst]
    if {![dict exists $up_target [$source getName]]} {
      error "global_place.tcl: [$cell getName] takes no up flop"
    }
    set target [dict get $up_target [$source getName]]
    lappend capture_cells [list $cell $target]
  }

  # Bands in the channel under the partition, nearest rows first.
  set west [expr {[$box xMin] - $halo_dbu}]
  set east [expr {[$box xMax] + $halo_dbu}]
  set north [expr {[$box yMin] - $halo_dbu}]
  set south [expr {[$box yMin] - round(12.0 * $dbu)}]
  set rows [band_rows $west $south $east $north north]
  if {[llength $rows] < 9} {
    error "global_place.tcl: [llength $rows] rows under [$inst getName]"
  }
  incr query_placed [pack_cells [concat $up $down] [free_spans [lrange $rows 0 5] $west $east] 0.8]
  incr query_placed [pack_cells $capture_cells [free_spans [lrange $rows 6 8] $west $east] 0.6]
}
puts "global_place.tcl: $query_placed channel stage flops placed by query"

# GLOBAL PLACEMENT
# The partitions are fixed macros over cut rows, so the cells can only land
# in the horizontal channels and the west and east channels. Fences that held
# each slice under its partition made the placer diverge once the column
# channels had no rows (overflow 0.73, HPWL 1.9e7 um from iteration 400 on).
global_placement -timing_driven -density 0.6
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect
write_db build/zircon_redm/global_place.odb
