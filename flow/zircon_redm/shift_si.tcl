# Counts the top's scan flops whose SI pin has a setup check in shift (the figures of
# the plan, section Test, Timing): DB=<database> openroad -exit -no_init flow/zircon_redm/shift_si.tcl
source flow/common.tcl
source flow/zircon_redm/timing.tcl
read_db $::env(DB)
read_top_corners SS
suppress_message STA 1062
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) shift
read_constraints flow/zircon_redm.sdc
set_propagated_clock [all_clocks]
set_wire_estimates
estimate_parasitics -placement

# A flop counts as behind a gate when an ICG drives its clock net (before the
# clock tree). An SI pin without a setup check reads an infinite slack.
proc behind_gate {cell} {
  set clk [get_pins -quiet -of_objects $cell -filter "direction == input && (name == CLK || name == CLKN)"]
  if {$clk eq ""} {
    return 0
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $clk] -filter "direction == output"]
  expr {$driver ne "" && [string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]}
}

set total 0
set timed 0
set timed_gated 0
set untimed 0
set untimed_gated 0
set sources {}
foreach cell [get_cells *] {
  if {![string match SDF* [get_property $cell ref_name]]} continue
  incr total
  set pin [get_pins -of_objects $cell -filter "direction == input && name == SI"]
  set slack [get_property $pin slack_max]
  if {$slack ne "INF" && abs($slack) < 1e20} {
    incr timed
    incr timed_gated [behind_gate $cell]
  } elseif {[behind_gate $cell]} {
    incr untimed
    incr untimed_gated
  } else {
    # The cell that drives the SI pin, and whether it is behind a gate.
    incr untimed
    set from [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set kind port
    if {$from ne ""} {
      set from_cell [get_cells -of_objects $from]
      set kind [get_property $from_cell ref_name]
      if {[behind_gate $from_cell]} {
        append kind " behind a gate"
      }
    }
    dict incr sources $kind
  }
}
if {$total == 0} {
  error "shift_si.tcl: no scan flop in $::env(DB)"
}
puts "shift_si.tcl: $total scan flops, SI timed at $timed ($timed_gated behind a gate), untimed at $untimed ($untimed_gated behind a gate)"
puts "shift_si.tcl: SI drivers of the other untimed flops: $sources"
