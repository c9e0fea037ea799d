source flow/common.tcl
source flow/zircon_redm/timing.tcl
set dir [top_dir]
set corner $::env(ABSTRACT_CORNER)
read_db $dir/final.odb
read_top_corners $corner
suppress_message STA 1062

# LIBERTY
# One corner per session, because with several loaded every view takes the
# slow clock-to-output. The parasitics are read ahead of the constraints,
# whose port delays follow the routed tree.
read_spef $dir/final.spef
set ::clock_tree_built 1

# The SDC gives every input a BUFx4 driver, which write_timing_model would
# count into every arc (25 ps from the clock port alone), so the command does
# nothing while the SDC is read.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_constraints flow/zircon_redm.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# The constraints as read must hold no driver.
set lib $::env(ABSTRACT_LIB)
write_sdc -no_timestamp $lib.sdc
set input [open $lib.sdc]
set constraints [read $input]
close $input
file delete $lib.sdc
if {[string first set_driving_cell $constraints] >= 0} {
  error "abstract.tcl: the constraints still set a driving cell"
}
write_timing_model -library_name zircon_redm_$corner -cell_name zircon_redm $lib
