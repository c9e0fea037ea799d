source flow/common.tcl
read_db build/redm_stream/final.odb

# LIBERTY
# One corner per session, because with several loaded every view takes the
# slow clock-to-output. The SDC leaves out the input drivers, which
# write_timing_model would otherwise count into every arc. The extracted
# parasitics are read ahead of the constraints, whose port delays follow the
# routed tree.
set corner $::env(ABSTRACT_CORNER)
read_corner_libs $corner
read_spef build/redm_stream/final.spef
set ::abstract_views 1
set ::clock_tree_built 1
read_constraints flow/redm_stream.sdc
write_timing_model -library_name redm_stream_$corner -cell_name redm_stream \
  build/redm_stream/redm_stream_$corner.lib
