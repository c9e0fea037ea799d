source flow/common.tcl
source flow/zircon_redm/timing.tcl
set database $::env(CLOCK_DB)
set corner $::env(CLOCK_CORNER)
set report_file $::env(CLOCK_REPORT)
read_db $database
read_top_corners $corner
suppress_message STA 1062
set ::clock_tree_built 1
read_constraints flow/zircon_redm.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  set_wire_estimates
  estimate_parasitics -placement
}

# ARRIVALS
# Arrival of the rising clock edge at the clock pin of every top register and
# of every partition, one corner in the session. A partition's own flops see
# its pin arrival plus its insertion delay, counted as in the tree stage.
set output [open $report_file w]
proc line {text} {
  global output
  puts $output $text
  puts $text
}

proc summary {label times} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  line [format "%-28s %6d %8.1f %8.1f %8.1f %8.1f" $label [llength $times] $low [mean $times] $high [expr {$high - $low}]]
}

line "corner $corner, database $database"
line [format "%-28s %6s %8s %8s %8s %8s" sinks count min mean max spread]
foreach clock {core_clk ctl_clk tck} {
  set pins [register_clock_pins $clock]
  if {![llength $pins]} {
    error "clock_report.tcl: no register on $clock"
  }
  set times [edge_arrivals $pins]
  foreach time $times {
    if {![string is double -strict $time]} {
      error "clock_report.tcl: $clock arrival '$time' is not a number"
    }
  }
  set port [dict get {core_clk clk ctl_clk ctl_clk tck tck} $clock]
  set source [[[[ord::get_db_block] findBTerm $port] getNet] getName]
  foreach pin $pins {
    if {[get_full_name [get_nets -of_objects $pin]] eq $source} {
      error "clock_report.tcl: [get_full_name $pin] hangs on the $clock port net, so $clock has no tree"
    }
  }
  summary "$clock top flops" $times
  set means($clock) [mean $times]
}

set partition_pins [get_pins -quiet u_stream*/clk]
if {[llength $partition_pins] != 8} {
  error "clock_report.tcl: [llength $partition_pins] partition clk pins, expected 8"
}
set pin_times [edge_arrivals $partition_pins]
summary "core_clk partition pins" $pin_times
lassign [partition_insertion $corner] view_insertion
set insertion [partition_balance_insertion $corner]
set internal {}
foreach time $pin_times {
  lappend internal [expr {$time + $insertion}]
}
summary "core_clk partition flops" $internal

# BALANCE
# Positive: the later side is the second one named.
line [format "partition insertion %.1f ps in its view, %.1f ps counted" $view_insertion $insertion]
line [format "partition flops after top flops  %+.1f ps (mean)" [expr {[mean $internal] - $means(core_clk)}]]
line [format "ctl_clk after core_clk           %+.1f ps (mean)" [expr {$means(ctl_clk) - $means(core_clk)}]]

# PORT REGISTERS
# Registers that an input port reaches or that reach an output port, with
# the partitions among them, against the mean of the top's registers on the
# clock. The bound is 5% of the clock's period. scan_en and test_mode are held by
# case analysis, so the flops that they reach are left out.
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {scan_en test_mode}} {
    lappend inputs $port
  }
}
set facing {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  dict set facing [get_full_name [get_cells -of_objects $pin]] 1
}
foreach object [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[sta::object_type $object] ne "Pin"} continue
  dict set facing [get_full_name [get_cells -of_objects $object]] 1
}
foreach clock {core_clk ctl_clk} {
  set times {}
  foreach pin [register_clock_pins $clock] {
    if {[dict exists $facing [get_full_name [get_cells -of_objects $pin]]]} {
      lappend times [lindex [edge_arrivals [list $pin]] 0]
    }
  }
  if {$clock eq "core_clk"} {
    foreach pin $partition_pins time $internal {
      if {[dict exists $facing [get_full_name [get_cells -of_objects $pin]]]} {
        lappend times $time
      }
    }
  }
  if {![llength $times]} {
    error "clock_report.tcl: no port register on $clock"
  }
  set bound [expr {0.05 * [get_property [get_clocks $clock] period]}]
  set worst [tcl::mathfunc::max {*}[lmap time $times {expr {abs($time - $means($clock))}}]]
  set over [llength [lsearch -all -inline -not [lmap time $times {expr {abs($time - $means($clock)) > $bound}}] 0]]
  summary "$clock port registers" $times
  line [format "%s port registers from the mean   %.1f ps at most, bound %.1f ps, %d over" $clock $worst $bound $over]
}

# CLOCK SLEW
# Slew of the worse edge at every register clock pin, bound 60 ps at TT.
set slews [lmap pin [get_pins [all_registers -clock_pins]] {
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}]
set over [llength [lsearch -all -inline -not [lmap slew $slews {expr {$slew > 60.0}}] 0]]
line [format "clock slew at register pins   %.1f ps at most, %d pins over 60 ps" [tcl::mathfunc::max {*}$slews] $over]
close $output
