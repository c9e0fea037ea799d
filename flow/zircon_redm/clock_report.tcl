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
close $output
