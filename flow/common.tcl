set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Cell and SRAM Liberty of one corner (SS, TT or FF), in the three flavours of the synthesis.
proc read_corner_libs {corner} {
  global platform_dir
  suppress_message STA 1212
  foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_${corner}_nldm_2*]] {
    read_liberty $lib
  }
  # The SRAMs have a typical view only, which the SDC derates by 10%.
  read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
  read_liberty $platform_dir/lib/NLDM/fakeram7_128x64.lib
}

# Any warning while the SDC is read (a name that matches nothing) stops the stage.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $log warning]} {
    error "constraints in $sdc: $warning"
  }
}

# Wire RC of the platform, with the clock estimated on M5 where the tree will run.
proc set_wire_estimates {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}
