source flow/common.tcl
source flow/redm_stream/corners.tcl
set build [expr {[info exists ::env(STREAM_BUILD)] ? $::env(STREAM_BUILD) : "build/redm_stream"}]
read_db $build/stitch.odb
read_repair_corners
read_constraints flow/redm_stream.sdc
set_wire_estimates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, balanced
# only coarsely against the registers. Their clock pins come off the net here
# and go back on the register tree below.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_pins $pin
    $pin disconnect
  }
}

# CLOCK TREE
# SLVT buffers keep the insertion delay, and with it the 5% derates on the
# tree, small. BUFx4 to BUFx12f cover leaves of a few flops up to the trunk.
# With two corners loaded the builder finds no master for its dummy loads
# (CTS-0118), so it builds without them.
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

# TREE WALK
# Records each sink with the clock gate above it, and each ungated leaf
# buffer with the net that drives it.
proc walk_tree {net gate} {
  global sinks leaves
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      set registers [walk_tree $output $gate]
      if {$registers && $gate eq ""} {
        lappend leaves [list $inst $net]
      }
    } elseif {[string match ICG* $master]} {
      walk_tree [[$inst findITerm GCLK] getNet] $inst
    }
  }
  set registers 0
  foreach iterm [$net getITerms] {
    set name [[[$iterm getInst] getMaster] getName]
    if {[$iterm getIoType] eq "INPUT" && [regexp {^(SDF|DFF|DLL)} $name]} {
      dict set sinks [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $gate
      incr registers
    }
  }
  return $registers
}

proc late_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc mean_arrival {gate} {
  global sinks
  set total 0.0
  set count 0
  dict for {pin above} $sinks {
    if {$above eq $gate} {
      set total [expr {$total + [late_arrival $pin]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

set sinks {}
set leaves {}
walk_tree [$block findNet clk] ""
if {![llength $leaves]} {
  error "cts.tcl: no ungated leaf buffer on clk"
}
estimate_parasitics -placement
set target [mean_arrival ""]
puts [format "cts.tcl: ungated registers at %.1f ps" $target]
set dbu [$block getDbUnitsPerMicron]

# CLOCK GATES
# The tree builder balances the gated branches to within about 20 ps. A
# branch more than 10 ps early gets a buffer ahead of its gate. Moving a late
# gate up the tree was tried and slowed the registers that shared its new net.
# The gates are taken in the order of their names, since a database handle
# names a memory address, which differs from run to run.
set gates {}
foreach gate [dict values $sinks] {
  if {$gate ne ""} {
    dict set gates [$gate getName] $gate
  }
}
set gate_names [lsort -dictionary [dict keys $gates]]
foreach name $gate_names {
  set gate [dict get $gates $name]
  estimate_parasitics -placement
  set balanced($name) [expr {[mean_arrival $gate] - $target}]
  if {$balanced($name) >= -10} continue
  lassign [$gate getLocation] x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [get_pins $name/CLK] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name gate_clkbuf -net_name gate_clknet
}
estimate_parasitics -placement
foreach name $gate_names {
  puts [format "cts.tcl: %s %+.1f ps, now %+.1f ps" $name $balanced($name) \
    [expr {[mean_arrival [dict get $gates $name]] - $target}]]
}

# SRAM CLOCK BRANCHES
# Each SRAM clock pin gets a branch of its own from the register tree: a
# BUFx8 at the pin, fed through BUFx12f repeaters at most 40 um apart from
# the nearest pin of a tree net. A buffer copied from the nearest leaf and
# fed over one long wire clocked the grid banks, 72 um from any leaf, 45 to
# 50 ps after the registers, and hold repair then put most of its buffers on
# the SRAM inputs. Each branch is balanced to the registers' mean arrival:
# the nets above the nearest leaf are tried from the leaf upwards until the
# pin is no longer late by more than the tolerance, and the pin buffer and
# any delay buffers ahead of it are then sized. All twelve branches take
# their steps together, so that each round needs one estimate of the
# parasitics.
set branch_step 40.0
set branch_tolerance 5.0
set branch_count 0
set delay_sizes {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12f}
set pin_sizes {BUFx4 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}

proc master {name} {
  return [[ord::get_db] findMaster $name]
}

proc add_buffer {master_name x y input output} {
  global block dbu branch_count
  set inst [odb::dbInst_create $block [master $master_name] sram_clkbuf_$branch_count]
  incr branch_count
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc add_net {} {
  global block branch_count
  set net [odb::dbNet_create $block sram_clknet_$branch_count]
  incr branch_count
  $net setSigType CLOCK
  return $net
}

# Nearest pin of a net to a point, in um.
proc nearest_pin {net x y} {
  global dbu
  set best {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} continue
    set pin_x [expr {double($pin_x) / $dbu}]
    set pin_y [expr {double($pin_y) / $dbu}]
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $pin_x $pin_y]
    }
  }
  return $best
}

# Buffers along the x-then-y path from the tap net to the SRAM pin, the
# last one at the pin. Returns the buffers, first to last.
proc build_branch {tap pin pin_x pin_y} {
  global branch_step
  lassign [nearest_pin $tap $pin_x $pin_y] distance start_x start_y
  set count [expr {1 + int(ceil($distance / $branch_step))}]
  set run_x [expr {abs($pin_x - $start_x)}]
  set insts {}
  set input $tap
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$count == 1 ? $distance : $distance * $index / ($count - 1)}]
    if {$along <= $run_x} {
      set x [expr {$start_x + ($pin_x > $start_x ? $along : -$along)}]
      set y $start_y
    } else {
      set x $pin_x
      set rest [expr {$along - $run_x}]
      set y [expr {$start_y + ($pin_y > $start_y ? $rest : -$rest)}]
    }
    if {$index == $count - 1} {
      set output [add_net]
      $pin connect $output
      lappend insts [add_buffer BUFx8_ASAP7_75t_SL $x $y $input $output]
    } else {
      set output [add_net]
      lappend insts [add_buffer BUFx12f_ASAP7_75t_SL $x $y $input $output]
      set input $output
    }
  }
  return $insts
}

# Objects are destroyed in the branch's own order, because the database
# reuses their slots and the order decides the next ones.
proc remove_branch {insts pin} {
  set nets {}
  foreach inst $insts {
    lappend nets [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
  }
  $pin disconnect
  foreach net $nets {
    odb::dbNet_destroy $net
  }
}

# The tree nets from a leaf's input up to the root.
proc nets_above {leaf} {
  set nets {}
  set net [[$leaf findITerm A] getNet]
  while {$net ne "NULL"} {
    lappend nets $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  return $nets
}

proc size_name {inst} {
  regsub {_ASAP7_75t_SL$} [[$inst getMaster] getName] {} name
  return $name
}

# The registers' mean is taken again every round, because branches on the
# upper tree nets load them and move the whole tree by a few ps.
set ungated_pins {}
dict for {pin above} $sinks {
  if {$above eq ""} {
    lappend ungated_pins [get_pins $pin]
  }
}
proc register_mean {} {
  global ungated_pins
  set total 0.0
  foreach pin $ungated_pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $ungated_pins]}]
}

proc add_delay {pin_buffer} {
  global dbu
  set input [[$pin_buffer findITerm A] getNet]
  set between [add_net]
  [$pin_buffer findITerm A] disconnect
  [$pin_buffer findITerm A] connect $between
  lassign [$pin_buffer getLocation] x y
  return [add_buffer BUFx4_ASAP7_75t_SL [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    $input $between]
}

proc remove_delay {delay pin_buffer} {
  set input [[$delay findITerm A] getNet]
  set between [[$delay findITerm Y] getNet]
  odb::dbInst_destroy $delay
  [$pin_buffer findITerm A] disconnect
  odb::dbNet_destroy $between
  [$pin_buffer findITerm A] connect $input
}

# One state per SRAM: its pin and place, the tree nets to try, the branch
# built so far, the step it is in, its delay buffers, the buffer being
# sized and the sizes tried on it.
set branches {}
foreach pin $sram_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best {}
  foreach leaf $leaves {
    lassign [[lindex $leaf 0] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance [lindex $leaf 0]]
    }
  }
  set pin_x [expr {double($pin_x) / $dbu}]
  set pin_y [expr {double($pin_y) / $dbu}]
  set taps [nets_above [lindex $best 1]]
  lappend branches [dict create pin $pin sram [[$pin getInst] getName] x $pin_x y $pin_y \
    taps $taps tap 0 insts [build_branch [lindex $taps 0] $pin $pin_x $pin_y] step walk \
    delays {} sized {} sizes {} tried {}]
}

# The pin buffer is sized first. A pin still early by more than the
# tolerance then gets a delay buffer, which is sized in turn against going
# without it, at most twice.
set rounds 0
set passes 0
while {1} {
  estimate_parasitics -placement
  set target [register_mean]
  set busy 0
  set next {}
  foreach branch $branches {
    set offset [expr {[late_arrival [dict get $branch sram]/clk] - $target}]
    set step [dict get $branch step]
    set insts [dict get $branch insts]
    set delays [dict get $branch delays]
    if {$step eq "walk"} {
      set tap [dict get $branch tap]
      puts [format "cts.tcl: %s from %s, %d buffers, %+.1f ps" [dict get $branch sram] \
        [[lindex [dict get $branch taps] $tap] getName] [llength $insts] $offset]
      if {$offset > $branch_tolerance && $tap + 1 < [llength [dict get $branch taps]]} {
        remove_branch $insts [dict get $branch pin]
        incr tap
        dict set branch tap $tap
        dict set branch insts [build_branch [lindex [dict get $branch taps] $tap] \
          [dict get $branch pin] [dict get $branch x] [dict get $branch y]]
        set busy 1
        lappend next $branch
        continue
      }
      set step size
      dict set branch sized [lindex $insts end]
      dict set branch sizes $pin_sizes
      dict set branch tried {}
    }
    if {$step eq "size"} {
      set sized [dict get $branch sized]
      dict lappend branch tried [list [size_name $sized] $offset]
      set remaining {}
      foreach size [dict get $branch sizes] {
        if {[lsearch -index 0 [dict get $branch tried] $size] < 0} {
          lappend remaining $size
        }
      }
      if {[llength $remaining]} {
        $sized swapMaster [master [lindex $remaining 0]_ASAP7_75t_SL]
        set busy 1
      } else {
        set best [lindex [lsort -real -index 2 [lmap entry [dict get $branch tried] \
          {list {*}$entry [expr {abs([lindex $entry 1])}]}]] 0]
        lassign $best size best_offset
        if {$size eq "none"} {
          remove_delay [lindex $delays end] [lindex $insts end]
          set delays [lrange $delays 0 end-1]
          set step done
        } else {
          $sized swapMaster [master ${size}_ASAP7_75t_SL]
          if {$best_offset < -$branch_tolerance && [llength $delays] < 2} {
            lappend delays [add_delay [lindex $insts end]]
            dict set branch sized [lindex $delays end]
            dict set branch sizes $delay_sizes
            dict set branch tried [list [list none $best_offset]]
            set busy 1
          } else {
            set step done
          }
        }
        dict set branch delays $delays
      }
    }
    dict set branch step $step
    lappend next $branch
  }
  set branches $next
  incr rounds
  if {$busy} continue

  # Sizing one branch moves the others a little. A branch that ended off by
  # more than the tolerance has its last buffer sized once more.
  if {[incr passes] > 1} break
  set next {}
  foreach branch $branches {
    set offset [expr {[late_arrival [dict get $branch sram]/clk] - $target}]
    if {abs($offset) > $branch_tolerance} {
      set delays [dict get $branch delays]
      dict set branch sized [expr {[llength $delays] ? [lindex $delays end] : [lindex [dict get $branch insts] end]}]
      dict set branch sizes [expr {[llength $delays] ? $delay_sizes : $pin_sizes}]
      dict set branch tried {}
      dict set branch step size
      set busy 1
    }
    lappend next $branch
  }
  set branches $next
  if {!$busy} break
}

estimate_parasitics -placement
set target [register_mean]
puts [format "cts.tcl: ungated registers at %.1f ps after the SRAM branches" $target]
foreach branch $branches {
  set tap [lindex [dict get $branch taps] [dict get $branch tap]]
  set sizes [lmap buffer [concat [dict get $branch insts] [dict get $branch delays]] {size_name $buffer}]
  puts [format "cts.tcl: %s on %s, buffers %s, %+.1f ps" [dict get $branch sram] [$tap getName] \
    [join $sizes { }] [expr {[late_arrival [dict get $branch sram]/clk] - $target}]]
}
puts "cts.tcl: SRAM branches balanced in $rounds rounds"
detailed_placement

# The branch buffers stay where they are legalized now. Their repeaters
# stand in line, where mirroring gains nothing either way, and the mirroring
# step below turned two of them differently in two runs from the same input.
foreach branch $branches {
  foreach inst [concat [dict get $branch insts] [dict get $branch delays]] {
    $inst setPlacementStatus FIRM
  }
}

# TIMING REPAIR
# Port delays follow the tree once it is built, so the constraints are read
# again. Hold repair runs with the test controls free, which times the shift
# paths. The 10 ps hold margin covers the block's hold reading worse in flat
# timing at the top.
set ::clock_tree_built 1
read_constraints flow/redm_stream.sdc
estimate_parasitics -placement
repair_timing -setup -setup_margin 20
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 10 -setup_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_design_area
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/cts.odb
