source flow/common.tcl
read_db build/redm_stream/place.odb

# LEF
write_abstract_lef -bloat_occupied_layers build/redm_stream/redm_stream.lef

# LIBERTY
# One corner per session, because with several loaded every view takes the
# slow clock-to-output. The SDC leaves out the input drivers, which
# write_timing_model would otherwise count into every arc.
set corner $::env(ABSTRACT_CORNER)
read_corner_libs $corner
set ::abstract_views 1
read_constraints flow/redm_stream.sdc
set_wire_estimates
estimate_parasitics -placement
write_timing_model -library_name redm_stream_$corner -cell_name redm_stream \
  build/redm_stream/redm_stream_$corner.lib
