source flow/common.tcl
set corner $::env(CLOCK_CORNER)
read_db $::env(CLOCK_DB)
read_corner_libs $corner
set ::clock_tree_built 1
read_constraints $::env(CLOCK_SDC)
set_wire_estimates
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

# SINKS
# Flops and lockup latches count as registers, the SRAM clock pins apart.
# Clock gates are part of the tree, not sinks.
set arrivals {registers {} srams {}}
set gates 0
foreach pin [get_pins -quiet {*/CLK */clk}] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell]} {
    incr gates
    continue
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $cell]} {
    set kind registers
  } elseif {[string match fakeram* $cell]} {
    set kind srams
  } else {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || abs($late) > 1e6} {
    error "clock_report.tcl: [get_full_name $pin] has no clock arrival"
  }
  dict lappend arrivals $kind [list $early $late [get_full_name $pin]]
}

# An unbuilt tree leaves the port driving every sink.
set direct [llength [[[ord::get_db_block] findNet clk] getITerms]]
if {$direct > 64} {
  error "clock_report.tcl: clk drives $direct pins directly, no clock tree"
}

# FIGURES
# Insertion delay is the late arrival from the clock port, skew the spread
# of late arrivals.
set limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : ""}]
set failed {}
set lines [list [format "%-10s %-4s %6s %9s %9s %9s %9s %9s" group corner sinks early_min late_min late_mean late_max skew]]
set everything {}
foreach kind {registers srams all} {
  if {$kind eq "all"} {
    set rows $everything
  } else {
    set rows [dict get $arrivals $kind]
    lappend everything {*}$rows
  }
  if {![llength $rows]} {
    error "clock_report.tcl: no $kind on the clock"
  }
  set early [lmap row $rows {lindex $row 0}]
  set late [lmap row $rows {lindex $row 1}]
  set late_min [tcl::mathfunc::min {*}$late]
  set late_max [tcl::mathfunc::max {*}$late]
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set skew [expr {$late_max - $late_min}]
  lappend lines [format "%-10s %-4s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $kind $corner [llength $rows] \
    [tcl::mathfunc::min {*}$early] $late_min $mean $late_max $skew]
  if {$limit ne "" && $skew > $limit} {
    lappend failed "$kind skew [format %.1f $skew] ps over $limit"
  }
}
lappend lines "clock gates: $gates"

# Extremes and SRAMs
set sorted [lsort -real -index 1 $everything]
foreach row [list [lindex $sorted 0] [lindex $sorted end]] {
  lappend lines [format "  %9.1f  %s" [lindex $row 1] [lindex $row 2]]
}
foreach row [lsort -real -index 1 [dict get $arrivals srams]] {
  lappend lines [format "  %9.1f  %s" [lindex $row 1] [lindex $row 2]]
}
puts [join $lines \n]
if {[info exists ::env(CLOCK_REPORT)]} {
  set report [open $::env(CLOCK_REPORT) w]
  puts $report [join $lines \n]
  close $report
}

if {[llength $failed]} {
  error "clock_report.tcl: [join $failed {, }]"
}
