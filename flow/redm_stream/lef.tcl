source flow/common.tcl
read_db build/redm_stream/place.odb

# The outline, pins and blocked layers are fixed once the partition is placed,
# since its grid already covers M1 to M6. The top's synthesis, floorplan and
# routing read this view, so they need not wait for the partition's routing.
write_abstract_lef -bloat_occupied_layers build/redm_stream/redm_stream.lef
