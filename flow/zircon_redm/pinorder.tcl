read_db $::env(PINORDER_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# PIN ORDER
# Edge, pin, layer and the offset of the pin's centre along its edge from the
# south-west corner, edge by edge from the south, counterclockwise.
set edges {S {} E {} N {} W {}}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr ports
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq "" || [$pin getPlacementStatus] eq "NONE"} {
    error "pinorder.tcl: port [$bterm getName] is not placed"
  }
  set box [$pin getBBox]
  set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$box yMin] == [$die yMin]} {
    dict lappend edges S [list $x [$bterm getName] $layer]
  } elseif {[$box xMax] == [$die xMax]} {
    dict lappend edges E [list $y [$bterm getName] $layer]
  } elseif {[$box yMax] == [$die yMax]} {
    dict lappend edges N [list $x [$bterm getName] $layer]
  } elseif {[$box xMin] == [$die xMin]} {
    dict lappend edges W [list $y [$bterm getName] $layer]
  } else {
    error "pinorder.tcl: port [$bterm getName] at ($x, $y) is on no edge of the die"
  }
}

set output [open $::env(PINORDER_FILE) w]
set written 0
foreach edge {S E N W} {
  foreach entry [lsort -real -index 0 [dict get $edges $edge]] {
    lassign $entry offset name layer
    puts $output [format "%s %s %s %.3f" $edge $name $layer $offset]
    incr written
  }
}
close $output
if {$written != $ports || $ports == 0} {
  error "pinorder.tcl: $written lines for $ports ports"
}
puts "pinorder.tcl: $written ports written to $::env(PINORDER_FILE)"
