source flow/common.tcl
read_db build/redm_stream/pdn.odb
read_corner_libs SS
read_constraints flow/redm_stream.sdc
set_wire_estimates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# GLOBAL PLACEMENT
# The cells fill about a quarter of the free rows, so the density target keeps
# them together below and between the SRAMs instead of spreading them thin.
global_placement -timing_driven -density 0.6

# The timing-driven passes keep their repair buffers, which have no supply yet.
global_connect
write_db build/redm_stream/global_place.odb

# ELECTRICAL REPAIR
# repair_design leaves nets under case analysis alone, which left scan_en
# driving every SE pin unbuffered (28 ns of slew). The case analysis is lifted
# while the nets are repaired and set again for the reports.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# DETAILED PLACEMENT
detailed_placement

# TIMING REPAIR
# The repair holds 45 ps of setup margin for the clock tree and routing. The
# BIST pattern bit reaches every grid bank through one common collar gate and
# an 80 um wire, which sizing and buffering here shorten.
estimate_parasitics -placement
repair_timing -setup -setup_margin 45
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db build/redm_stream/place.odb
