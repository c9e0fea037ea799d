source flow/common.tcl
read_db build/redm_stream/place.odb

# The outline, pins and blocked layers are fixed once the partition is placed,
# since its grid already covers M1 to M6. The top's synthesis, floorplan and
# routing read this view, so they need not wait for the partition's routing.
set lef build/redm_stream/redm_stream.lef
write_abstract_lef -bloat_occupied_layers $lef

# TOP BAND
# The route stage keeps M6 free below 37.576 um, so the top can run its
# horizontal wires over the partition's south band and drop a via from M7
# onto each pin. The abstract's M6 blockage starts at 37.548 um, and the
# top's router keeps its spacing from there. Without an opening at the pins
# the top's detailed router found no access point on any pin (DRT-0073).
set input [open $lef]
set text [read $input]
close $input
set pattern {(LAYER M6 ;\s+RECT\s+\S+) 0 (\S+ \S+ ;)}
if {[regsub -all $pattern $text {\1 37.548 \2} text] != 1} {
  error "lef.tcl: expected one M6 blockage from the south edge in $lef"
}
set output [open $lef w]
puts -nonewline $output $text
close $output
