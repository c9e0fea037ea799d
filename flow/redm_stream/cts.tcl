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
foreach gate [lsort -unique [dict values $sinks]] {
  if {$gate eq ""} continue
  estimate_parasitics -placement
  set balanced($gate) [expr {[mean_arrival $gate] - $target}]
  if {$balanced($gate) >= -10} continue
  lassign [$gate getLocation] x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [get_pins [$gate getName]/CLK] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name gate_clkbuf -net_name gate_clknet
}
estimate_parasitics -placement
foreach gate [array names balanced] {
  puts [format "cts.tcl: %s %+.1f ps, now %+.1f ps" [$gate getName] $balanced($gate) \
    [expr {[mean_arrival $gate] - $target}]]
}

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin gets a copy of the nearest ungated leaf buffer, placed
# at the pin and driven from the net that feeds that leaf, because the 25 fF
# pin would slow a shared leaf. The long input wire makes the grid SRAMs up to
# 50 ps late. Hanging them a level higher slowed the registers on that net
# instead, and a copy beside its driver made them 80 ps late.
foreach pin $sram_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best {}
  foreach leaf $leaves {
    lassign [[lindex $leaf 0] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance {*}$leaf]
    }
  }
  lassign $best distance leaf parent
  set sram [[$pin getInst] getName]
  $pin connect $parent
  estimate_parasitics -placement
  insert_buffer -buffer_cell [[$leaf getMaster] getName] -load_pins [get_pins $sram/clk] \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name sram_clkbuf -net_name sram_clknet
  estimate_parasitics -placement
  set offset [expr {[late_arrival $sram/clk] - $target}]
  puts [format "cts.tcl: %s %.1f um from leaf %s, %+.1f ps" $sram \
    [expr {double($distance) / $dbu}] [$leaf getName] $offset]
}
detailed_placement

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
