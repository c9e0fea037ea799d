source flow/common.tcl
read_db build/zircon_redm/global_place.odb
read_corner_libs SS
read_liberty build/redm_stream/redm_stream_SS.lib
read_constraints flow/zircon_redm.sdc
source flow/zircon_redm/prestitch.tcl
set_wire_estimates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The fences steer global placement only. Kept through legalization they
# failed it twice: global placement and the repair buffers leave other
# cells inside them (1,375 cells could not be legalized), and with those
# cells taken into the groups the legalizer stopped on a repair buffer
# (DPL-0017). The groups and regions are removed here, and the legalizer
# moves each cell only locally.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# COLUMN CHANNELS
# The column channels carry wires only. Global placement put about 8,000
# cells halfway up them, and the global route then joined cells in two column
# channels at the same height straight across the partition between them,
# where M2 to M6 have no tracks: 378,380 gcell edges of overflow, with the
# detour through the horizontal channels never found. Placement blockages
# over the column channels made global placement diverge, so they are laid
# here, after it: each column channel between the south and middle and
# between the middle and north channels is blocked, every cell placed in it
# is moved to the nearer horizontal channel at the same x, and the legalizer
# spreads them along that channel before the repairs, which then see the
# wires as they will be routed. The blockages stay in the database, so the
# repairs' buffers and the clock tree's land in the channels too.
set stream_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "redm_stream"} {
    lappend stream_boxes [$inst getBBox]
  }
}
set column_edges [lsort -integer -unique [lmap box $stream_boxes {$box xMin}]]
set row_edges [lsort -integer -unique [lmap box $stream_boxes {$box yMin}]]
if {[llength $column_edges] != 4 || [llength $row_edges] != 2} {
  error "place.tcl: partitions stand in [llength $column_edges] columns and [llength $row_edges] rows"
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
  error "place.tcl: [llength $column_blocks] column channel segments, expected 6"
}
# Each segment's cells go to the horizontal channel nearer to them, south
# or north of the segment, and are spread over the channel's rows and along
# it, centred on the column channel, at about 15% of the rows' area, in the
# order of their old position. Piled at the segment's ends, the legalizer
# ran for over 15 minutes without finishing; spread at 40% or 20% it could
# not place 671 or 215 cells near the control cluster within 27 um, and at
# 15% it legalized everything in 201 s.
proc spread_cells {cells centre south north} {
  global block dbu
  if {![llength $cells]} return
  set site_width 54
  set row_height 270
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set rows [expr {max(1, ($north - $south) / $row_height - 1)}]
  set length [expr {$area / (0.15 * $rows * $row_height)}]
  set west [expr {round($centre - $length / 2.0)}]
  set die [$block getDieArea]
  set west [expr {max([$die xMin] + 1080, min($west, [$die xMax] - 1080 - round($length)))}]
  set count [llength $cells]
  set columns [expr {int(ceil(double($count) / $rows))}]
  set step [expr {$length / $columns}]
  set index 0
  foreach inst [lsort -command compare_location $cells] {
    set row [expr {$index % $rows}]
    set column [expr {$index / $rows}]
    set x [expr {$west + round($column * $step / $site_width) * $site_width}]
    set y [expr {$south + $row_height / 2 + $row * $row_height}]
    $inst setLocation $x $y
    incr index
  }
}
proc compare_location {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  if {$ax != $bx} {
    return [expr {$ax < $bx ? -1 : 1}]
  }
  return [expr {$ay < $by ? -1 : ($ay > $by ? 1 : 0)}]
}
set die [$block getDieArea]
set row_ys [lsort -integer -unique [concat [lmap box $stream_boxes {$box yMin}] [lmap box $stream_boxes {$box yMax}]]]
set moved 0
foreach segment $column_blocks {
  lassign $segment west south east north
  odb::dbBlockage_create $block $west $south $east $north
  set lower {}
  set upper {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    lassign [$inst getLocation] x y
    if {$x + [$master getWidth] <= $west || $x >= $east} continue
    if {$y + [$master getHeight] <= $south || $y >= $north} continue
    if {$y - $south < $north - $y} {
      lappend lower $inst
    } else {
      lappend upper $inst
    }
    incr moved
  }
  # The channel below the segment runs from the partition row beneath (or the
  # die's edge) to the segment; the one above from the segment to the next row.
  set below [$die yMin]
  set above [$die yMax]
  foreach y $row_ys {
    if {$y < $south} {
      set below $y
    }
    if {$y > $north && $above == [$die yMax]} {
      set above $y
    }
  }
  set centre [expr {($west + $east) / 2}]
  spread_cells $lower $centre [expr {$below + 1080}] [expr {$south - 1000}]
  spread_cells $upper $centre [expr {$north + 1000}] [expr {$above - 1080}]
}
puts [format "place.tcl: %d cells moved out of %d column channel segments" $moved [llength $column_blocks]]

# The column channel's rows that reach into a blocked segment, and the tap
# and end cells on them, are removed: the placement check failed the 6,060
# tap and end cells that stood under the blockages (DPL-0004), 24 of them on
# the rows that cross a segment's end by a fraction of a row.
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
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] >= $west && [$box xMax] <= $east && [$box yMax] > $south && [$box yMin] < $north} {
      if {![string match TAPCELL* [$master getName]]} {
        error "place.tcl: [$inst getName] ([$master getName]) is still in a column channel segment"
      }
      odb::dbInst_destroy $inst
      incr removed_cells
    }
  }
}
puts "place.tcl: $removed_rows rows and $removed_cells tap and end cells removed from the column channel segments"
detailed_placement -max_displacement {100 20}

# RESET SYNCHRONIZERS
# Each ingress column and the egress port have a reset synchronizer of their
# own that gates the ready or valid output, and global placement put all of
# them with the control cluster at the west end. Each is moved to the bottom
# row under the pins that it serves, with every gate whose loads lie wholly
# in the group, and legalized there. Exclusive regions for the same groups
# changed the whole global placement (3,162 repair buffers against 645) and
# were dropped.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc move_synchronizer {prefix ports} {
  global block dbu
  set members [dict create]
  set x_sum 0
  foreach port $ports {
    set bterm [$block findBTerm $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2}]
    dict set members [driver_of [$bterm getNet]] 1
  }
  foreach inst [$block getInsts] {
    if {[string match $prefix.* [$inst getName]]} {
      dict set members $inst 1
    }
  }
  set grown 1
  while {$grown} {
    set grown 0
    foreach inst [dict keys $members] {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [driver_of [$iterm getNet]]
        if {$driver eq "NULL" || [dict exists $members $driver]} continue
        set master [$driver getMaster]
        if {[$master isBlock] || [$master isSequential]} continue
        set owned 1
        foreach driver_iterm [$driver getITerms] {
          if {![$driver_iterm isOutputSignal]} continue
          foreach load [[$driver_iterm getNet] getITerms] {
            if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
              set owned 0
            }
          }
        }
        if {$owned} {
          dict set members $driver 1
          set grown 1
        }
      }
    }
  }
  set x [expr {round(double($x_sum) / [llength $ports])}]
  set y [[$block getCoreArea] yMin]
  foreach inst [dict keys $members] {
    $inst setLocation $x $y
  }
  puts [format "moved %s: %d cells to (%.2f, %.2f)" $prefix [dict size $members] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

foreach column {0 1 2 3} {
  set even [expr {2 * $column}]
  set odd [expr {$even + 1}]
  move_synchronizer u_ingress_reset_sync$column [list ing${even}_tready ing${odd}_tready]
}
move_synchronizer u_egress_reset_sync egr_tvalid

# TIE CELLS
# Synthesis leaves one tie cell of each value for the whole die, so the synchronizers under the
# east pins hung on 700 um of wire from it. Each load now gets a tie cell beside it.
foreach tie_pin {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  set tie_cell [lindex [split $tie_pin /] 0]
  set tie_library [get_name [get_property [lindex [get_lib_cells */$tie_cell] 0] library]]
  repair_tie_fanout -separation 0.5 $tie_library/$tie_pin
}

# ELECTRICAL REPAIR
# As in the partition, the case analysis is lifted so that scan_en and
# test_mode get their buffer trees.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# TIMING REPAIR
# The same 45 ps setup margin as in the partition.
repair_timing -setup -setup_margin 45

# DETAILED PLACEMENT
# Repair buffers that land over a partition's middle are up to 68 um from
# the nearest channel, now that the column channels are blocked.
detailed_placement -max_displacement {100 80}
optimize_mirroring
check_placement -verbose
global_connect

# CHANNELS
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "redm_stream"} {
    lappend partitions [$inst getBBox]
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach partition $partitions {
    if {[$box xMax] > [$partition xMin] && [$box xMin] < [$partition xMax] &&
        [$box yMax] > [$partition yMin] && [$box yMin] < [$partition yMax]} {
      incr intruders
      break
    }
  }
}
if {$intruders} {
  error "place.tcl: $intruders cells over a partition"
}

# GROUPS
# Where the flop groups landed: count, share inside the intended box, centre
# and extent, all in um.
proc report_group {label pattern box} {
  global block dbu
  lassign $box west south east north
  set count 0
  set inside 0
  set x_sum 0.0
  set y_sum 0.0
  set extent {}
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    incr count
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
    if {$x >= $west && $x <= $east && $y >= $south && $y <= $north} {
      incr inside
    }
    if {![llength $extent]} {
      set extent [list $x $y $x $y]
    } else {
      lassign $extent x_min y_min x_max y_max
      set extent [list [expr {min($x_min, $x)}] [expr {min($y_min, $y)}] \
        [expr {max($x_max, $x)}] [expr {max($y_max, $y)}]]
    }
  }
  if {!$count} {
    error "place.tcl: no instance matches $pattern"
  }
  puts [format "group %-22s %5d flops, %5.1f%% in box, centre (%.1f, %.1f), extent (%.1f, %.1f) to (%.1f, %.1f)" \
    $label $count [expr {100.0 * $inside / $count}] [expr {$x_sum / $count}] [expr {$y_sum / $count}] {*}$extent]
}

set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set channel 12.0
set first [lindex $partitions 0]
set partition_width [expr {([$first xMax] - [$first xMin]) / double($dbu)}]
set partition_height [expr {([$first yMax] - [$first yMin]) / double($dbu)}]
set column_3 [expr {$channel + 3 * ($partition_width + $channel)}]

set egress_box [list [expr {$column_3 - $channel}] 0 $die_width $die_height]
report_group control {^u_(table|sorter|gold[01]|walk|tap|mbist|csr|errors)\.} \
  [list 0 0 [expr {$channel + $partition_width + $channel}] $die_height]
report_group egress_register {^u_egress\.g_slot} [list [expr {$column_3 - $channel}] 0 $die_width $channel]
report_group stall_tags {^u_egress\.g_entry} $egress_box
report_group tag_generator {^u_tag_gen\.} $egress_box
report_group egress_reset {^u_egress_reset_sync\.} [list [expr {$column_3 - $channel}] 0 $die_width $channel]
foreach column {0 1 2 3} {
  set west [expr {$column * ($partition_width + $channel)}]
  report_group "ingress_reset $column" "^u_ingress_reset_sync$column\\." \
    [list $west 0 [expr {$west + $partition_width + 2 * $channel}] $channel]
}
foreach stream {0 1 2 3 4 5 6 7} {
  set column [expr {$stream / 2}]
  set west [expr {$column * ($partition_width + $channel)}]
  set east [expr {$west + $partition_width + 2 * $channel}]
  set south [expr {($stream % 2) * ($partition_height + $channel)}]
  set north [expr {$south + $channel}]
  # The database keeps the escapes of the netlist's bracketed names.
  set prefix "^g_channel\\\\?\\\[$stream\\\\?\\\]\\."
  report_group "broadcast $stream" ${prefix}u_down [list $west $south $east $north]
  report_group "gather $stream" ${prefix}u_up [list $west $south $east $north]
  report_group "slice $stream" ${prefix}u_slice [list $west $south $east $north]
}

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db build/zircon_redm/place.odb
