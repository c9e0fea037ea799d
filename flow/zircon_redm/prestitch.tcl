# Timing of the netlist before scan stitching, for the global placement and
# placement stages. The scan stage's netlist joins scan_in[k] straight to a
# partition's scan_in pin and the partition's scan_out pin to scan_out[k].
# The stitch stage removes these connections and builds every chain through
# the top's flops and lockup latches, so the placement stages do not time the
# partitions' scan arcs, rather than spend repair on wires that go away.
# Signoff and every stage from the stitch on time them in full.
foreach bit {0 1 2 3} {
  set_disable_timing -from clk -to "scan_in\[$bit\]" [get_cells u_stream*]
  set_disable_timing -from clk -to "scan_out\[$bit\]" [get_cells u_stream*]
}
