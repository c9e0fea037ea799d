source flow/common.tcl
source flow/zircon_redm/timing.tcl
read_db [top_dir]/final.odb

# The chip routes over the block only on the layers above the grid, so every
# layer that the block uses is blocked whole.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
