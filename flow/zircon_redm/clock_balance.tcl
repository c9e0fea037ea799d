# CLOCK BALANCE ON THE ROUTE
# Sourced by the ECO's repair step at the top, on the routed database with
# its extracted parasitics loaded. The tree stage balanced the top's
# branches to the partitions' flops on wires estimated from placement. On
# the first clean route the trunk of the south channel came out up to 99 ps
# later than that estimate and the middle channel's up to 45 ps earlier,
# since the router took the trunk's hops onto M4 and M6 with detours and
# coupling that the estimate does not see; the scan-shift paths between the
# channel slices then missed hold by up to 107.65 ps at FF and hold repair
# needed 9,800 buffers. Here every branch is measured on the route and the
# early ones get delay buffers, as the tree stage gave them, until the
# whole tree is balanced to the latest group again. Only the delay buffers
# and the nets that they cut are new, so the incremental route keeps the
# rest.
#
# A branch is the tree under one tap, or under one clock gate, of the top's
# registers; its head is the pin where it leaves the trunk or the gate's
# clock input. The trunk is named by the tree stage: clk_trunk_*,
# ctl_clk_trunk_* and clk_partition_* for the buffers under the partitions'
# clock pins.

proc balance_trunk_inst {inst} {
  regexp {^(clk|ctl_clk)_(trunk|partition)_} [$inst getName]
}

# The trunk buffer that drives a register's branch, walking up through
# buffers and clock gates.
proc balance_tap {iterm} {
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock_balance.tcl: the clock of [[$iterm getInst] getName] reaches a port before the trunk"
    }
    set inst [$driver getInst]
    if {[balance_trunk_inst $inst]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      error "clock_balance.tcl: the clock of [[$iterm getInst] getName] passes [$inst getName] ([[$inst getMaster] getName])"
    }
    set iterm $input
  }
}

proc balance_head {iterm} {
  while {1} {
    set inst [[[$iterm getNet] getFirstOutput] getInst]
    if {[balance_trunk_inst $inst]} {
      return $iterm
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst findITerm CLK]
    }
    set iterm [$inst findITerm A]
  }
}

proc balance_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# One delay buffer in front of a pin, beside its instance, with its new net
# estimated from placement; every other net keeps its extracted wires.
set balance_buffers 0
proc balance_delay_pin {pin} {
  global block dbu balance_buffers
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
  lassign [$inst getLocation] x y
  set name eco_clock_delay$balance_buffers
  insert_buffer -load_pins [get_pins $pin] -buffer_cell BUFx4_ASAP7_75t_SL \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name $name -net_name ${name}_net
  # The resizer may give the buffer and its net other names, so both nets
  # are found from the pin: the pin's new net, and the buffer's input net.
  set output [get_nets -of_objects [get_pins $pin]]
  set buffer [[[sta::sta_to_db_net $output] getFirstOutput] getInst]
  if {[[$buffer getMaster] getName] ne "BUFx4_ASAP7_75t_SL"} {
    error "clock_balance.tcl: no delay buffer in front of $pin"
  }
  est::estimate_parasitic_net $output
  est::estimate_parasitic_net [get_nets -of_objects [get_pins [$buffer getName]/A]]
  incr balance_buffers
  return [$buffer getName]
}

# Delay buffers in front of each pin until it is no more than the tolerance
# early; the command gives how early each pin's branch is, in ps. Each
# round adds as many buffers as the rest needs at the delay that the last
# buffers in front of that pin measured across themselves. A step taken from
# the pin's own change overshot by up to 55 ps, because buffers added in
# front of one branch lighten the trunk and make the others earlier too.
proc balance_pad {pins command tolerance} {
  set steps [lmap pin $pins {expr {0.0}}]
  set early [uplevel #0 $command]
  for {set round 0} {$round < 6} {incr round} {
    set added {}
    foreach pin $pins time $early step $steps {
      set buffers {}
      if {$time > $tolerance} {
        set count [expr {$step > 0.0 ? max(1, round($time / $step)) : 1}]
        for {set index 0} {$index < $count} {incr index} {
          lappend buffers [balance_delay_pin $pin]
        }
      }
      lappend added $buffers
    }
    if {![llength [concat {*}$added]]} {
      return
    }
    set steps [lmap buffers $added step $steps {
      if {![llength $buffers]} {
        set step
      } else {
        mean [lmap buffer $buffers {
          expr {[lindex [edge_arrivals [get_pins $buffer/Y]] 0] - [lindex [edge_arrivals [get_pins $buffer/A]] 0]}
        }]
      }
    }]
    set early [uplevel #0 $command]
  }
  puts "clock_balance.tcl: [llength $pins] pins still up to [format %.1f [tcl::mathfunc::max {*}$early]] ps early after six rounds"
}

proc balance_summary {label times} {
  puts [format "clock_balance.tcl: %s, %d sinks, %.1f to %.1f ps, mean %.1f ps" $label [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
}

# Each partition's clk pin, and the input of the trunk buffer under it,
# where its delay buffers go.
set balance_partition_pins {}
set balance_partition_heads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "redm_stream"} {
    lappend balance_partition_pins [$inst getName]/clk
    set driver [[[$inst findITerm clk] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![balance_trunk_inst [$driver getInst]]} {
      error "clock_balance.tcl: the clk pin of [$inst getName] hangs on no partition buffer"
    }
    lappend balance_partition_heads [[$driver getInst] getName]/A
  }
}
if {[llength $balance_partition_pins] != 8} {
  error "clock_balance.tcl: [llength $balance_partition_pins] partition clock pins, expected 8"
}
set balance_insertion [partition_balance_insertion SS]
proc balance_partition_times {} {
  global balance_partition_pins balance_insertion
  lmap pin $balance_partition_pins {
    expr {[lindex [edge_arrivals [get_pins $pin]] 0] + $balance_insertion}
  }
}

set balance_branches {}
set balance_taps {}
set balance_tap_pins {}
foreach clock {core_clk ctl_clk} {
  foreach pin [register_clock_pins $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    set tap [[balance_tap $iterm] getName]
    set head [balance_pin_name [balance_head $iterm]]
    dict lappend balance_branches $head $pin
    dict set balance_taps $head $tap
    dict lappend balance_tap_pins $tap/A $pin
  }
}
proc balance_report {stage} {
  balance_summary "core_clk top flops $stage" [edge_arrivals [register_clock_pins core_clk]]
  balance_summary "ctl_clk top flops $stage" [edge_arrivals [register_clock_pins ctl_clk]]
  balance_summary "partition flops $stage" [balance_partition_times]
}
balance_report "on the route"

# The target is the latest of the groups that only delay can move: the
# partitions' flops, and each tap's latest tenth of flops, which a tap
# reached before its padding in the tree stage. A tap is judged by its
# latest tenth, as in the tree stage, so that one late gate does not hold
# the rest back.
proc balance_tap_needs {target} {
  global balance_branches balance_taps balance_tap_pins
  set needs {}
  dict for {head pins} $balance_branches {
    dict lappend needs [dict get $balance_taps $head]/A \
      [list [expr {$target - [mean [edge_arrivals $pins]]}] [llength $pins]]
  }
  lmap tap [dict keys $balance_tap_pins] {
    set total [tcl::mathop::+ {*}[lmap need [dict get $needs $tap] {lindex $need 1}]]
    set count 0
    foreach need [lsort -real -index 0 [dict get $needs $tap]] {
      incr count [lindex $need 1]
      if {$count > 0.1 * $total} break
    }
    lindex $need 0
  }
}
set balance_target [tcl::mathfunc::max {*}[balance_partition_times] \
  {*}[lmap need [balance_tap_needs 0.0] {expr {-$need}}]]
set balance_window 20.0
puts [format "clock_balance.tcl: branches balanced to %.1f ps, within %.1f ps" $balance_target $balance_window]

# The partitions come first, to the target within 8 ps: a delay buffer in
# front of a partition's trunk buffer lightens the trunk above it, which
# makes every tap below that node earlier.
set before $balance_buffers
balance_pad $balance_partition_heads [list apply {{target} {
  lmap time [balance_partition_times] {expr {$target - $time}}
}} $balance_target] 8.0
puts "clock_balance.tcl: [expr {$balance_buffers - $before}] delay buffers on the partitions"
balance_report "after partitions"

set before $balance_buffers
balance_pad [dict keys $balance_tap_pins] [list balance_tap_needs $balance_target] $balance_window
puts "clock_balance.tcl: [expr {$balance_buffers - $before}] delay buffers on [dict size $balance_tap_pins] taps"
balance_report "after taps"

set before $balance_buffers
balance_pad [dict keys $balance_branches] [list apply {{target} {
  lmap pins [dict values $::balance_branches] {expr {$target - [mean [edge_arrivals $pins]]}}
}} $balance_target] $balance_window
puts "clock_balance.tcl: [expr {$balance_buffers - $before}] delay buffers on [dict size $balance_branches] branches"
balance_report "after branches"
puts "clock_balance.tcl: $balance_buffers delay buffers in all"
