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

# BACK-ROW INGRESS
# An input of a back-row stream crosses the front partition on an M7 track,
# where no cell can stand. repair_design splits that wire with buffers, and
# the legalizer moves the ones over a partition into the channels, up to
# 140 um off the line (ing7_tdata[44] went by the north channel, -132 ps at
# the tree stage). Each such net becomes one strong buffer beside its port
# that drives the wire straight to the partition pin, and both nets and the
# buffer are kept from later repairs.
set ingress_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set core_south [[$block getCoreArea] yMin]
set ingress_rebuilt 0
foreach bterm [$block getBTerms] {
  if {![regexp {^ing([0-9]+)_} [$bterm getName] -> stream] || $stream % 2 == 0} continue
  if {[$bterm getIoType] ne "INPUT"} continue
  set port_net [$bterm getNet]
  set net $port_net
  set buffers {}
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      error "place.tcl: [$bterm getName] reaches [llength $loads] pins on net [$net getName], not one partition pin"
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "redm_stream"} break
    if {![string match BUF* $master]} {
      error "place.tcl: [$bterm getName] passes $master [$inst getName] on its way to its partition"
    }
    lappend buffers $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  $load disconnect
  foreach buffer $buffers {
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  set name ingress_drive_[string map {[ _ ] {}} [$bterm getName]]
  set driver [odb::dbInst_create $block $ingress_master $name]
  [$driver findITerm A] connect $port_net
  set driven [odb::dbNet_create $block ${name}_y]
  [$driver findITerm Y] connect $driven
  $load connect $driven
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $driver setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $core_south
  $driver setPlacementStatus PLACED
  $driver setDoNotTouch 1
  $port_net setDoNotTouch 1
  $driven setDoNotTouch 1
  incr ingress_rebuilt
}
puts "place.tcl: $ingress_rebuilt back-row ingress nets driven straight to their partition pins"

# TIMING REPAIR
# The same 45 ps setup margin as in the partition. Repair buffers that land
# over a partition's middle are up to 68 um from the nearest row, so the
# legalizer may move them that far, and the repair runs once more on the
# legal placement to mend what those moves cost.
repair_timing -setup -setup_margin 45
detailed_placement -max_displacement {100 80}
estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -setup_margin 45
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
