# Slow and fast corners in one session, for repair. The SRAMs' typical view
# stands in at both, and the constraints derate it.
proc read_repair_corners {} {
  global platform_dir
  define_corners SS FF
  suppress_message STA 1212
  foreach corner {SS FF} {
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_${corner}_nldm_2*]] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x128.lib
    read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram7_128x64.lib
  }
}
