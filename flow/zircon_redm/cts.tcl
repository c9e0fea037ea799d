source flow/common.tcl
source flow/zircon_redm/timing.tcl
set dir [top_dir]
read_db $dir/stitch.odb
read_top_corners {SS FF}
# ctl_clk is generated at its own port, and no path joins it to clk inside
# the block, so its source latency counts from the clk pin at zero.
suppress_message STA 1062
read_constraints flow/zircon_redm.sdc
set_wire_estimates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_y {name} {
  global block dbu
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}
}

# Puts one delay buffer in front of a pin, beside its instance.
set delay_buffers 0
proc delay_pin {pin} {
  global block dbu delay_buffers
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
  lassign [$inst getLocation] x y
  insert_buffer -load_pins [get_pins $pin] -buffer_cell BUFx4_ASAP7_75t_L \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clock_delay$delay_buffers -net_name clock_delay$delay_buffers
  incr delay_buffers
}

# Delay buffers in front of each pin until its branch is no more than 8 ps
# early. The command gives how early each branch is, in ps. The delay of one
# buffer is measured in the first round, and later rounds add as many as the
# rest needs, so that the timer is updated only a few times.
proc pad {pins command} {
  set steps [lmap pin $pins {expr {0.0}}]
  set early [uplevel #0 $command]
  for {set round 0} {$round < 6} {incr round} {
    set counts {}
    foreach pin $pins time $early step $steps {
      set count 0
      if {$time > 8.0} {
        set count [expr {$step > 0.0 ? max(1, round($time / $step)) : 1}]
        for {set index 0} {$index < $count} {incr index} {
          delay_pin $pin
        }
      }
      lappend counts $count
    }
    if {[tcl::mathfunc::max {*}$counts] == 0} {
      return
    }
    estimate_parasitics -placement
    set later [uplevel #0 $command]
    set steps [lmap before $early after $later count $counts step $steps {
      expr {$count > 0 && $before > $after ? ($before - $after) / $count : $step}
    }]
    set early $later
  }
  error "cts.tcl: [join $pins {, }] still up to [format %.1f [tcl::mathfunc::max {*}$early]] ps early"
}

# PARTITION PINS
# The partitions' clk pins are taken off clk while the tree builder runs, so
# that they form no macro tree of their own beside the register tree.
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "redm_stream"} {
    set iterm [$inst findITerm clk]
    $iterm disconnect
    lappend partition_pins $iterm
  }
}
if {[llength $partition_pins] != 8} {
  error "cts.tcl: [llength $partition_pins] partition clk pins, expected 8"
}

# CLOCK TRUNKS
# clk and ctl_clk each get a trunk of placed buffers from a root in the west
# channel, with a leaf in the middle of each channel that holds their sinks,
# reached by hops of about 128 um along the channels. Each sink is put on the
# leaf of its own channel, so the tree builder sees strips 12 um wide. Given
# the whole die, it put H-tree branch points over the partitions and the
# legalizer later moved those buffers up to 110 um; with two leaves, for the
# sinks south and north of the die's middle, the stall buffer's slices in the
# east channel still came out 340 ps late.
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
proc trunk_buffer {name x y input} {
  global block dbu trunk_master
  set buffer [odb::dbInst_create $block $trunk_master $name]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  return $net
}

set stream_boxes [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "redm_stream"} continue
  $inst getBBox
}]
set partition_west [tcl::mathfunc::min {*}[lmap box $stream_boxes {$box xMin}]]
set partition_east [tcl::mathfunc::max {*}[lmap box $stream_boxes {$box xMax}]]
set partition_bottoms [lsort -integer -unique [lmap box $stream_boxes {$box yMin}]]
set partition_tops [lsort -integer -unique [lmap box $stream_boxes {$box yMax}]]
proc sink_channel {x y} {
  global partition_west partition_east partition_bottoms partition_tops
  if {$y < [lindex $partition_bottoms 0]} {
    return south
  }
  if {$y >= [lindex $partition_tops 0] && $y < [lindex $partition_bottoms 1]} {
    return middle
  }
  if {$y >= [lindex $partition_tops 1]} {
    return north
  }
  if {$x < $partition_west} {
    return west
  }
  if {$x >= $partition_east} {
    return east
  }
  return column
}

# Hops from the root to each leaf, in um. Each leaf has a chain of its own,
# the east one along the middle channel.
set die_east [expr {[[$block getDieArea] xMax] / double($dbu)}]
set east_x [expr {$die_east - 6.0}]
set hops [dict create \
  south {{4.0 6.0} {128.0 6.0} {256.0 6.0} {384.0 6.0}} \
  middle {{4.0 154.0} {128.0 154.0} {256.0 154.0} {384.0 154.0}} \
  east [list {4.0 154.0} {128.0 154.0} {256.0 154.0} {384.0 157.0} {512.0 154.0} {640.0 154.0} [list $east_x 154.0]] \
  west {{6.0 154.0}} \
  north {{4.0 230.0} {4.0 301.0} {128.0 301.0} {256.0 301.0} {384.0 301.0}}]

set channel_nets {}
foreach port {clk ctl_clk} {
  set source [[$block findBTerm $port] getNet]
  set sinks {}
  foreach iterm [$source getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set channel [sink_channel $x $y]
    if {$channel eq "column"} {
      error "cts.tcl: [[$iterm getInst] getName] on $port stands in a column channel segment"
    }
    dict lappend sinks $channel $iterm
  }
  set root [trunk_buffer ${port}_trunk_root 4.0 80.0 $source]
  dict for {channel iterms} $sinks {
    set net $root
    foreach hop [dict get $hops $channel] {
      lassign $hop x y
      set net [trunk_buffer ${port}_trunk_${channel}_[expr {int($x)}]_[expr {int($y)}] $x $y $net]
    }
    lappend channel_nets [$net getName]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    puts "cts.tcl: $port trunk leaf [$net getName], [llength $iterms] sinks"
  }
}

# REGISTER TREES
# One tree each for the channel nets, tck and the gated clocks under them.
# The tree builder moves a clock gate to the middle of its flops, which for
# most gates lies over a partition, so the gates are held in place while it
# runs. This tree builder ignores -balance_levels and -obstruction_aware
# (CTS-0132, CTS-0128), so they are left out.
set tree_options {-root_buf BUFx24_ASAP7_75t_L
                  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
                  -dont_use_dummy_load}
set clock_gates [lmap inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set inst
}]
foreach inst $clock_gates {
  $inst setPlacementStatus FIRM
}
repair_clock_inverters
set gated_nets [lmap inst $clock_gates {
  [$inst findITerm GCLK] getNet
}]
# The net names are joined by hand, because a Tcl list would brace the
# escaped brackets in them and the tree builder would look up the braces.
clock_tree_synthesis {*}$tree_options -sink_clustering_enable -repair_clock_nets \
  -clk_nets [join [list {*}$channel_nets tck {*}[lmap net $gated_nets {$net getName}]]]
foreach inst $clock_gates {
  $inst setPlacementStatus PLACED
}

# PARTITION TREE
# A trunk of its own from a root buffer beside the clk port, with a buffer
# under each partition's clk pin. The tree builder cannot serve these sinks
# while a view gives the pin the capacitance of a whole clock net.
set buffer_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set root [odb::dbInst_create $block $buffer_master clk_partition_root]
$root setLocation [expr {round(4.0 * $dbu)}] [expr {round([port_y clk] * $dbu)}]
$root setPlacementStatus PLACED
set trunk [odb::dbNet_create $block clk_partition]
$trunk setSigType CLOCK
[$root findITerm A] connect [[$block findBTerm clk] getNet]
[$root findITerm Y] connect $trunk
set partition_buffers {}
foreach iterm $partition_pins {
  set name [[$iterm getInst] getName]
  set box [$iterm getBBox]
  set partition_box [[$iterm getInst] getBBox]
  set buffer [odb::dbInst_create $block $buffer_master clk_partition_$name]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$partition_box yMin] - round(2.0 * $dbu)}]
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block clk_partition_$name]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $trunk
  [$buffer findITerm Y] connect $leaf
  $iterm connect $leaf
  lappend partition_buffers clk_partition_$name
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement
report_cts

# GATED BRANCHES
# Given the nets one by one, the tree builder balances none against another,
# so the flops behind each clock gate and those on each channel's register
# tree arrive at different times. Delay buffers go in front of the gate, or
# of the register tree, of every group whose earliest flop is more than a
# window ahead of the clock's latest flop. The window is taken from the
# latest rather than the mean, so that a few late groups do not drag every
# other group up to them.
# A path that reaches a port or a cell other than a buffer, an inverter or a
# clock gate before a channel net is padded at the last pin reached.
proc branch_head {iterm} {
  global channel_nets
  while {[lsearch -exact $channel_nets [[$iterm getNet] getName]] < 0} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      puts "cts.tcl: branch of [[$iterm getInst] getName] reaches a port"
      return $iterm
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst findITerm CLK]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      puts "cts.tcl: branch of [[$iterm getInst] getName] reaches [$inst getName] ([[$inst getMaster] getName])"
      return $iterm
    }
    set iterm $input
  }
  return $iterm
}
set branch_window 110.0
foreach clock {core_clk ctl_clk} {
  set branches {}
  foreach pin [register_clock_pins $clock] {
    set head [branch_head [sta::sta_to_db_pin $pin]]
    dict lappend branches "[[$head getInst] getName]/[[$head getMTerm] getName]" $pin
  }
  # The target is fixed before any buffer goes in, so that a group whose own
  # delay buffers load a shared parent cannot move it between rounds.
  set latest [tcl::mathfunc::max {*}[edge_arrivals [concat {*}[dict values $branches]]]]
  set early_command [list apply {{branches target} {
    lmap pins [dict values $branches] {expr {$target - [tcl::mathfunc::min {*}[edge_arrivals $pins]]}}
  }} $branches [expr {$latest - $branch_window}]]
  puts [format "cts.tcl: %s latest flop %.1f ps, branches padded to %.1f ps" $clock $latest [expr {$latest - $branch_window}]]
  set before $delay_buffers
  pad [dict keys $branches] $early_command
  puts [format "cts.tcl: %s, %d branches, %d delay buffers in front of gates and register trees" \
    $clock [dict size $branches] [expr {$delay_buffers - $before}]]
}

# PARTITION BALANCE
# The partition's flops see its pin arrival plus the insertion delay of its
# view. If the partitions are late, delay buffers go in front of the register
# tree, and each partition that is early gets its own in front of its
# buffer, until every partition agrees with the top's mean within a buffer.
set register_pins [register_clock_pins core_clk]
set insertion [partition_balance_insertion SS]
lassign [partition_insertion SS] view_insertion
puts [format "cts.tcl: partition insertion in the view %.1f ps, balanced to %.1f ps" $view_insertion $insertion]

set register_head {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clk_partition_root"} {
    lappend register_head "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
if {[llength $register_head] != 1} {
  error "cts.tcl: clk drives [llength $register_head] register tree roots, expected 1"
}
set register_head [lindex $register_head 0]

proc partition_offsets {} {
  global register_pins partition_pins insertion
  set top [mean [edge_arrivals $register_pins]]
  lmap iterm $partition_pins {
    set pin [get_pins "[[$iterm getInst] getName]/clk"]
    expr {[lindex [edge_arrivals [list $pin]] 0] + $insertion - $top}
  }
}
set offsets [partition_offsets]
puts "cts.tcl: partition flops after the top's flops before balancing, ps: [lmap offset $offsets {format %.1f $offset}]"
# A partition's own buffers unload the trunk and speed up the others, so the
# two steps take turns until both hold.
for {set turn 0} {$turn < 3} {incr turn} {
  pad [list $register_head] {list [tcl::mathfunc::max {*}[partition_offsets]]}
  pad [lmap buffer $partition_buffers {string cat $buffer /A}] {lmap offset [partition_offsets] {expr {-$offset}}}
  set offsets [partition_offsets]
  if {[tcl::mathfunc::max {*}$offsets] <= 8.0} break
}
puts [format "cts.tcl: %d delay buffers, partition flops from %+.1f to %+.1f ps after the top's flops" \
  $delay_buffers [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

# CONTROL CLOCK
# The ctl_clk tree serves far fewer flops and comes out shorter than the core
# tree. Buffers at its root delay it to the core tree's mean arrival, so that
# the paths between the two domains keep the margin of the constraints.
set control_pins [register_clock_pins ctl_clk]
set control_head {}
foreach iterm [[[$block findBTerm ctl_clk] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend control_head "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
if {![llength $control_head]} {
  error "cts.tcl: ctl_clk drives no tree root"
}
puts "cts.tcl: ctl_clk tree roots [join $control_head {, }]"
proc control_offset {} {
  global register_pins control_pins
  expr {[mean [edge_arrivals $control_pins]] - [mean [edge_arrivals $register_pins]]}
}
set before $delay_buffers
pad $control_head {lrepeat [llength $control_head] [expr {-[control_offset]}]}
puts [format "cts.tcl: %d delay buffers on ctl_clk, %+.1f ps after core_clk" \
  [expr {$delay_buffers - $before}] [control_offset]]

# CONSTRAINTS AFTER THE TREE
# With the tree built the port budgets count from the mean register arrival.
set ::clock_tree_built 1
read_constraints flow/zircon_redm.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# TIMING REPAIR
repair_timing -setup -setup_margin 20

# Hold is repaired with scan_en and test_mode free, so that the shift paths
# from each QN to the next SI are repaired too. The repair stops at a
# twentieth more instances: hold that skew leaves beyond that is reported
# and judged at sign-off instead of being buried in thousands of buffers.
# At a tenth, 5,843 buffers took the worst hold only from -257.6 to -233.7 ps,
# and the legalizer then found no site for 104 cells beside the control
# cluster after 30 minutes (DPL-0036).
unset_case_analysis [get_ports {scan_en test_mode}]
if {[catch {repair_timing -hold -hold_margin 15 -max_buffer_percent 5} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "cts.tcl: hold repair stopped at its buffer limit"
}
set_case_analysis 0 [get_ports {scan_en test_mode}]

# DETAILED PLACEMENT
# The hold buffers crowd the gather fences' stretch of the middle channel,
# where 25 cells found no site within the default reach of 27 um, and a
# buffer over a partition's middle is up to 68 um from the nearest open row
# now that the column channels are blocked. With a reach of 80 um and hold
# repair stopped at 5%, 71 cells beside the control cluster (table and error
# counter flops, repair buffers) still found no site (DPL-0036), so the
# reach takes in the empty north channel.
detailed_placement -max_displacement {200 150}
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}
report_checks -path_delay max -from [get_clocks ctl_clk] -to [get_clocks core_clk]
report_checks -path_delay max -from [get_clocks core_clk] -to [get_clocks ctl_clk]
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "cts.tcl: hold buffers [rsz::hold_buffer_count]"

write_db $dir/cts.odb
