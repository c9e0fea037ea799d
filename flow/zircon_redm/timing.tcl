# Cell Liberty and the partition's view for each named corner, in one
# session. The top holds no SRAM, so the SRAM views are left out.
proc read_top_corners {corners} {
  global platform_dir
  suppress_message STA 1212
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    # The kit ships SIMPLE_RVT_FF twice, both as one library: the later is read.
    set files {}
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_${corner}_nldm_2*]] {
      regexp {^(.*)_nldm_} [file tail $lib] -> family
      dict set files $family $lib
    }
    foreach lib [dict values $files] {
      read_liberty {*}$option $lib
    }
    read_liberty {*}$option build/redm_stream/redm_stream_$corner.lib
  }
}

# Directory of the stage's databases, so that a scratch copy can be run.
proc top_dir {} {
  if {[info exists ::env(TOP_DIR)]} {
    return $::env(TOP_DIR)
  }
  return build/zircon_redm
}

# Clock pins of the top's own registers on a clock. Clock gates and the
# partitions are left out.
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell eq "redm_stream" || [string match ICG* $cell]} continue
    lappend pins $pin
  }
  return $pins
}

# Latency of the clock's rising edge at each pin in ps, the latest over the
# loaded corners. A pin behind an inverter sees that edge as a fall.
proc edge_arrivals {pins} {
  set times {}
  foreach pin $pins {
    lappend times [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  }
  return $times
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

# Insertion delay of the partition's own tree from its Liberty view, rise
# then fall, in ps. The view gives it as max_clock_tree_path on clk.
proc partition_insertion {corner} {
  set file build/redm_stream/redm_stream_$corner.lib
  set input [open $file]
  set text [read $input]
  close $input
  set pattern {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\);}
  if {![regexp $pattern $text -> rise fall]} {
    error "no max_clock_tree_path on clk in $file"
  }
  return [list $rise $fall]
}

# Input capacitance of the partition's clk pin in its view, in fF.
proc partition_clock_capacitance {corner} {
  set file build/redm_stream/redm_stream_$corner.lib
  set input [open $file]
  set text [read $input]
  close $input
  if {![regexp {pin\("clk"\)\s*\{\s*direction\s*:\s*input\s*;\s*clock\s*:\s*true\s*;\s*capacitance\s*:\s*([-0-9.eE]+)} $text -> capacitance]} {
    error "no capacitance on clk in $file"
  }
  return $capacitance
}

# Insertion delay to balance against, in ps. A view whose clk pin carries
# the partition's whole clock net comes from a partition without a tree, and
# its arcs count from an ideal clock, so its pin is balanced to the top's
# flops directly.
proc partition_balance_insertion {corner} {
  if {[partition_clock_capacitance $corner] > 50.0} {
    return 0.0
  }
  return [lindex [partition_insertion $corner] 0]
}
