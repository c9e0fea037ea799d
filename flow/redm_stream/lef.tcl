source flow/common.tcl
read_db build/redm_stream/place.odb

# The outline, pins and blocked layers are fixed once the partition is placed,
# since its grid already covers M1 to M6. The top's synthesis, floorplan and
# routing read this view, so they need not wait for the partition's routing.
set lef build/redm_stream/redm_stream.lef
write_abstract_lef -bloat_occupied_layers $lef

# TOP ACCESS STRIP
# The route stage keeps M6 free below 0.328 um along the south edge, where
# the pins are, so that the top can drop a via onto each pin from M7. The M6
# blockage of the abstract starts at 0.3 um, and the top's router keeps its
# spacing from there. Without the strip the top's detailed router found no
# access point on any pin (DRT-0073).
set input [open $lef]
set text [read $input]
close $input
set pattern {(LAYER M6 ;\s+RECT\s+\S+) 0 (\S+ \S+ ;)}
if {[regsub -all $pattern $text {\1 0.3 \2} text] != 1} {
  error "lef.tcl: expected one M6 blockage from the south edge in $lef"
}
set output [open $lef w]
puts -nonewline $output $text
close $output
