# Procedures of the top's second ECO round (flow/eco.tcl, ECO_ROUND=2).

# COLUMN SEGMENTS
# The column channels between two partitions of a row, as the global
# placement stage finds them: {west south east north} in database units.
proc column_segments {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "redm_stream"} {
      lappend boxes [$inst getBBox]
    }
  }
  set column_edges [lsort -integer -unique [lmap box $boxes {$box xMin}]]
  set segments {}
  foreach box $boxes {
    set index [lsearch -integer -sorted -bisect $column_edges [$box xMax]]
    set west_of_next [lindex $column_edges [expr {$index + 1}]]
    if {$west_of_next eq ""} continue
    lappend segments [list [$box xMax] [$box yMin] $west_of_next [$box yMax]]
  }
  if {[llength $segments] != 6} {
    error "eco_second.tcl: [llength $segments] column channel segments, expected 6"
  }
  return $segments
}

# PORT BUFFERS
# Every port that switches meets only buffers or inverters. An input's other
# loads (the front-row partitions' ingress pins, and a few gates and flops)
# move behind a new buffer, and a gate that drives an output gets a buffer
# between. The buffer is put at the port, inside the core, and the round's
# legalization places it. A port on a supply or held by a tie cell is left
# alone. Returns the number of buffers.
proc buffer_ports {block dbu cell} {
  set core [$block getCoreArea]
  set margin [expr {$dbu / 2}]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set port_net [sta_net $net]
    switch [$bterm getIoType] {
      INPUT {
        set loads {}
        foreach pin [get_pins -quiet -of_objects $port_net -filter "direction == input"] {
          if {![port_side_cell [[[sta::sta_to_db_pin $pin] getInst] getMaster]]} {
            lappend loads $pin
          }
        }
        if {$loads eq {}} continue
        insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
          -buffer_name port_buffer -net_name port_buffer_net
      }
      OUTPUT {
        set driver {}
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getMaster]
          }
        }
        if {$driver eq {} || [port_side_cell $driver] || [string match TIE* [$driver getName]]} continue
        insert_buffer -buffer_cell $cell -net $port_net -location $location \
          -buffer_name port_buffer -net_name port_buffer_net
      }
      default {
        continue
      }
    }
    puts "eco_second.tcl: buffer at port [$bterm getName]"
    incr count
  }
  return $count
}

# The timer's net for a database net, whose name may hold bus brackets.
proc sta_net {net} {
  foreach pattern [list [$net getName] [string map {[ \\[ ] \\]} [$net getName]]] {
    foreach found [get_nets -quiet $pattern] {
      if {[sta::sta_to_db_net $found] eq $net} {
        return $found
      }
    }
  }
  error "eco_second.tcl: the timer has no net [$net getName]"
}

proc port_side_cell {master} {
  regexp {^(BUF|INV|HB)} [$master getName]
}

# CROSSING NETS
# A net between the south and the middle channel crosses the front row: on
# M7 over the partition, or in a column channel, where M2 to M6 have tracks
# too. The first round's global route took only its new and changed nets and
# saw none of the route's other wires, so it gave them the lowest free layer,
# and they crossed on M3 or M5 in the column channels: 143 um of M3 at 36
# ohm/um against 12.5 on M7 (the platform's layer resistances). On the first
# round's route such nets held 31 of the 33 nets over the slew limit (worst
# 831.8 ps at SS) and the worst setup path (172.5 ps on one wire of M5 and
# M2).
#
# A signal net whose pins lie on both sides of a partition row and whose
# global route runs at least 20 um up or down a column segment on M2 to M6
# is made anew, with the same pins, and routed in a global route of its own
# on M6 and M7 only (M6 is the horizontal layer above M5). A closed column
# capacity did not serve: at a region adjustment of 0.99 on M3 and M5 the
# global route still kept 119 of 198 such nets in the columns, and at 1.0 it
# had not ended after 20 minutes. The clock tree's nets, the nets kept from
# repairs and nets on a port keep theirs. Returns the names of the new nets.
proc renew_column_crossings {block segments dbu} {
  set renewed {}
  set threshold [expr {20 * $dbu}]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend ys $y
      }
    }
    if {[llength $ys] < 2} continue
    set low [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    set crossing 0
    foreach segment $segments {
      lassign $segment west south east north
      if {$low <= $south && $high >= $north} {
        set crossing 1
      }
    }
    if {!$crossing} continue
    set height 0
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] ni {M2 M3 M4 M5 M6}} continue
      set box [$guide getBox]
      set middle [expr {([$box xMin] + [$box xMax]) / 2}]
      foreach segment $segments {
        lassign $segment west south east north
        if {$middle < $west || $middle > $east} continue
        set overlap [expr {min([$box yMax], $north) - max([$box yMin], $south)}]
        if {$overlap > 0} {
          incr height $overlap
        }
      }
    }
    if {$height < $threshold} continue
    set name [$net getName]
    set fresh [odb::dbNet_create $block ${name}_m7]
    if {$fresh eq "NULL"} {
      error "eco_second.tcl: a net ${name}_m7 exists already"
    }
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $fresh
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    dict set renewed $name ${name}_m7
  }
  puts "eco_second.tcl: [dict size $renewed] nets renewed to cross on M7: [dict values $renewed]"
  return $renewed
}
