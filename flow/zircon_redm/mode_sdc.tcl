source flow/common.tcl
source flow/zircon_redm/timing.tcl
set mode $::env(SIGNOFF_MODE)
set dir [top_dir]
read_db $dir/final.odb
read_top_corners SS
suppress_message STA 1062
set ::clock_tree_built 1
read_constraints flow/zircon_redm.sdc
read_spef $dir/final.spef

# The constraints as read in this mode, with the port budgets tied to the
# registers nearest the mean clock arrival of the final layout.
write_sdc -no_timestamp -digits 3 $::env(HANDOFF_DIR)/zircon_redm_$mode.sdc
