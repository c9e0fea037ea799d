source flow/common.tcl
read_db build/redm_stream/place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The outline and pins are fixed once the partition is placed, since its grid
# already covers M1 to M6. The top's synthesis, floorplan and routing read
# this view, so they need not wait for the partition's routing.
set lef build/redm_stream/redm_stream.lef
write_abstract_lef -bloat_occupied_layers $lef
set input [open $lef]
set text [read $input]
close $input

# WHOLE OUTLINE
# M1 to M6 are blocked out to the die edge. The placed database occupies only
# the core and the pins, so the blockages written from it stop 1.08 um short
# of the east and north edges, and the partition's router later runs wires in
# that margin. The top's router, which saw the margin free, ran its own wires
# over them, and every LVS short of the top's first clean route lies there.
set die [$block getDieArea]
set width [format %.3f [expr {[$die xMax] / double($dbu)}]]
set height [format %.3f [expr {[$die yMax] / double($dbu)}]]
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text span]} {
  error "lef.tcl: no OBS section in $lef"
}
lassign $span first last
set obstructions [string range $text $first $last]
foreach layer {M1 M2 M3 M4 M5 M6} {
  set pattern "(LAYER $layer ;\\s+RECT\\s+)\\S+ (\\S+) \\S+ \\S+ ;"
  if {[regsub $pattern $obstructions "\\1 0 \\2 $width $height ;" obstructions] != 1} {
    error "lef.tcl: expected one $layer blockage in $lef"
  }
}
set text [string replace $text $first $last $obstructions]

# TOP BAND
# The route stage keeps M6 free below 37.576 um, so the top can run its
# horizontal wires over the partition's south band and drop a via from M7
# onto each pin. The abstract's M6 blockage starts at 37.548 um, and the
# top's router keeps its spacing from there. Without an opening at the pins
# the top's detailed router found no access point on any pin (DRT-0073).
set pattern {(LAYER M6 ;\s+RECT\s+\S+) 0 (\S+ \S+ ;)}
if {[regsub -all $pattern $text {\1 37.548 \2} text] != 1} {
  error "lef.tcl: expected one M6 blockage from the south edge in $lef"
}
set output [open $lef w]
puts -nonewline $output $text
close $output
