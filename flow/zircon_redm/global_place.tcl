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

# GATHER REGIONS
# Each partition's channel stages and its slice of the egress stall buffer
# stand in a fenced region of the channel under the partition's queue,
# broadcast and BIST pins (80 to 170 um from its west edge), with every
# combinational cell whose inputs all come from the group and every driver
# whose loads all lie in it. Without the fences the placer pulled all eight
# slices towards the egress register, and 908 nets crossed the column 2/3
# cut where the channels hold about 1,000 tracks. The fences steer global
# placement only: the placement stage removes them before its repairs.
proc group_member_pattern {stream} {
  # The database keeps the escapes of the netlist's bracketed names.
  return "^g_channel\\\\?\\\[$stream\\\\?\\\]\\.(u_down|u_up|u_capture|u_slice)\\."
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc gather_group {pattern minimum} {
  global block
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      dict set members $inst 1
    }
  }
  if {[dict size $members] < $minimum} {
    error "global_place.tcl: [dict size $members] named cells match $pattern"
  }
  # Each new member is visited once, from a work list.
  set work [dict keys $members]
  while {[llength $work]} {
    set inst [lindex $work end]
    set work [lreplace $work end end]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[$iterm isOutputSignal]} {
        # Loads whose inputs all come from the group.
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set cell [$load getInst]
          if {[dict exists $members $cell]} continue
          set master [$cell getMaster]
          if {[$master isBlock] || [$master isSequential]} continue
          set inside 1
          foreach input [$cell getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            if {[[$input getNet] getSigType] ne "SIGNAL"} continue
            set driver [net_driver [$input getNet]]
            if {$driver eq "NULL" || ![dict exists $members $driver]} {
              set inside 0
              break
            }
          }
          if {$inside} {
            dict set members $cell 1
            lappend work $cell
          }
        }
      } elseif {[$iterm isInputSignal]} {
        # Drivers whose loads all lie in the group.
        set driver [net_driver $net]
        if {$driver eq "NULL" || [dict exists $members $driver]} continue
        set master [$driver getMaster]
        if {[$master isBlock] || [$master isSequential]} continue
        set owned 1
        foreach output [$driver getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
              set owned 0
            }
          }
        }
        if {$owned} {
          dict set members $driver 1
          lappend work $driver
        }
      }
    }
  }
  return [dict keys $members]
}
proc fence {name boxes members} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  set box_area 0.0
  set corners {}
  foreach box $boxes {
    lassign $box west south east north
    odb::dbBox_create $region $west $south $east $north
    set box_area [expr {$box_area + ($east - $west) * double($north - $south) / $dbu / $dbu}]
    lappend corners [format "(%.2f, %.2f) to (%.2f, %.2f)" [expr {$west / double($dbu)}] \
      [expr {$south / double($dbu)}] [expr {$east / double($dbu)}] [expr {$north / double($dbu)}]]
  }
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach member $members {
    $group addInst $member
    set master [$member getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  puts [format "fence %s: %d cells, %.1f um2 in %s, %.0f%% full" $name [llength $members] $area \
    [join $corners " and "] [expr {100.0 * $area / $box_area}]]
}

set core [$block getCoreArea]
set stream_box {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "redm_stream"} {
    regexp {([0-9]+)$} [$inst getName] -> stream
    dict set stream_box $stream [$inst getBBox]
  }
}
foreach stream {0 1 2 3 4 5 7} {
  set box [dict get $stream_box $stream]
  set west [expr {[$box xMin] + round(80.0 * $dbu)}]
  set east [expr {[$box xMin] + round(170.0 * $dbu)}]
  set north [expr {[$box yMin] - round(0.5 * $dbu)}]
  set south [expr {$stream % 2 ? $north - round(11.0 * $dbu) : [$core yMin]}]
  fence gather_$stream [list [list $west $south $east $north]] \
    [gather_group [group_member_pattern $stream] 700]
}

# The egress merge's output registers stand under the egress pins, in the
# south channel under column 3, where stream 6's fence would take their room,
# so stream 6's slice alone is fenced in the east channel beside it, and its
# channel stages and the merge are left to the placer. A fence that held the
# merge with the slice left the output registers up the east channel (egress
# ports at -531 ps after repair), and one with the column 2/3 channel as a
# third box made the placer diverge.
set box [dict get $stream_box 6]
set east_box [list [expr {[$box xMax] + round(0.5 * $dbu)}] [expr {[$box yMin] + round(0.5 * $dbu)}] \
  [$core xMax] [$box yMax]]
fence gather_6 [list $east_box] \
  [gather_group "^g_channel\\\\?\\\[6\\\\?\\\]\\.u_slice\\." 500]

# GLOBAL PLACEMENT
# The partitions are fixed macros over cut rows, so the cells can only land
# in the channels.
global_placement -timing_driven -density 0.6
global_connect
write_db build/zircon_redm/global_place.odb
