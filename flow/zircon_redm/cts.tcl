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

# Puts one delay buffer in front of a pin, beside its instance.
set delay_buffers 0
proc delay_pin {pin} {
  global block dbu delay_buffers
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]]
  lassign [$inst getLocation] x y
  insert_buffer -load_pins [get_pins $pin] -buffer_cell BUFx4_ASAP7_75t_SL \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clock_delay$delay_buffers -net_name clock_delay$delay_buffers
  incr delay_buffers
}

# Delay buffers in front of each pin until its branch is no more than the
# tolerance early. The command gives how early each branch is, in ps. The
# delay of one buffer is measured in the first round, and later rounds add as
# many as the rest needs, so that the timer is updated only a few times.
proc pad {pins command tolerance} {
  set steps [lmap pin $pins {expr {0.0}}]
  set early [uplevel #0 $command]
  for {set round 0} {$round < 6} {incr round} {
    set counts {}
    foreach pin $pins time $early step $steps {
      set count 0
      if {$time > $tolerance} {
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
# The partitions' clk pins are taken off clk before the tree builder runs,
# so that they form no macro tree of their own, and hang on the trunk.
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

# CHANNELS
set stream_boxes [lmap iterm $partition_pins {[$iterm getInst] getBBox}]
set partition_west [tcl::mathfunc::min {*}[lmap box $stream_boxes {$box xMin}]]
set partition_east [tcl::mathfunc::max {*}[lmap box $stream_boxes {$box xMax}]]
set partition_bottoms [lsort -integer -unique [lmap box $stream_boxes {$box yMin}]]
set partition_tops [lsort -integer -unique [lmap box $stream_boxes {$box yMax}]]
set die_top [[$block getDieArea] yMax]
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
set channel_y [dict create \
  south [expr {[lindex $partition_bottoms 0] / 2.0 / $dbu}] \
  middle [expr {([lindex $partition_tops 0] + [lindex $partition_bottoms 1]) / 2.0 / $dbu}] \
  north [expr {([lindex $partition_tops 1] + $die_top) / 2.0 / $dbu}]]
set west_x [expr {$partition_west / 2.0 / $dbu}]
set die_east [expr {[[$block getDieArea] xMax] / double($dbu)}]

# CLOCK GATES
# Global placement leaves some gates over 100 um from their flops (the CSR
# gates in the west channel with their flops in the middle one), and the
# long wire from the gate to its tree made those branches up to 250 ps late.
# Each gate moves to the middle of its flops, or to the nearest point in a
# channel when that lies over a partition, and is held there while the tree
# builder runs, which would otherwise move it onto the partition.
set die_box [$block getDieArea]
set channel_boxes [list \
  [list 0 0 [$die_box xMax] [lindex $partition_bottoms 0]] \
  [list 0 [lindex $partition_tops 0] [$die_box xMax] [lindex $partition_bottoms 1]] \
  [list 0 [lindex $partition_tops 1] [$die_box xMax] [$die_box yMax]] \
  [list 0 0 $partition_west [$die_box yMax]] \
  [list $partition_east 0 [$die_box xMax] [$die_box yMax]]]
# Lower left corner, in dbu, that puts a cell of the given size nearest to
# (x, y) inside a channel.
proc channel_point {x y width height} {
  global channel_boxes
  set best {}
  foreach box $channel_boxes {
    lassign $box left bottom right top
    set snapped_x [expr {max($left, min($right - $width, $x - $width / 2))}]
    set snapped_y [expr {max($bottom, min($top - $height, $y - $height / 2))}]
    set distance [expr {abs($snapped_x + $width / 2 - $x) + abs($snapped_y + $height / 2 - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $snapped_x $snapped_y]
    }
  }
  lrange $best 1 2
}

set clock_gates [lmap inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set inst
}]
foreach gate $clock_gates {
  set xs {}
  set ys {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![llength $xs]} continue
  set master [$gate getMaster]
  $gate setLocation {*}[channel_point [expr {round([mean $xs])}] [expr {round([mean $ys])}] [$master getWidth] [$master getHeight]]
  $gate setPlacementStatus FIRM
}

# CLOCK TRUNKS
# Each clock gets a trunk of placed BUFx24 from a root in the west channel to
# the middle of every horizontal channel that it serves, and from there a
# binary tree along the channel, three levels deep, to eight taps that each
# take the sinks of one eighth of the die's width (96 um). Every tap lies the
# same wire length and number of buffers from the root, and ctl_clk's trunk
# is a copy of clk's, so the two clocks track each other over the corners. A
# hop longer than 128 um gets a repeater halfway. The buffers are SLVT, as in
# the partition's tree, so that what the top adds below the partition pins
# scales over the corners as the partition's own insertion does.
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set trunk_hop 128.0
set tap_levels 3
set partition_level 1
set trunk_insts {}
set tap_insts {}
proc trunk_buffer {name x y input} {
  global block dbu trunk_master trunk_insts
  set buffer [odb::dbInst_create $block $trunk_master $name]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  # Verilog gives nets and instances one name space, so the net takes a suffix.
  set net [odb::dbNet_create $block ${name}_y]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  dict set trunk_insts $name 1
  return $net
}

# A buffer at (x, y) fed from the net of a node at (from_x, from_y), with
# repeaters along a hop that is too long.
proc trunk_hop {name from_x from_y x y input} {
  global trunk_hop
  set length [expr {abs($x - $from_x) + abs($y - $from_y)}]
  set count [expr {max(1, int(ceil($length / $trunk_hop - 1e-6)))}]
  for {set step 1} {$step < $count} {incr step} {
    set share [expr {double($step) / $count}]
    set input [trunk_buffer ${name}_repeater$step \
      [expr {$from_x + ($x - $from_x) * $share}] [expr {$from_y + ($y - $from_y) * $share}] $input]
  }
  trunk_buffer $name $x $y $input
}

# Node (level, index) of a channel's tree lies at (2 index + 1) / 2^(level+1)
# of the die's width. Nodes are made on first use, with their parents.
proc node_x {level index} {
  global die_east
  expr {(2 * $index + 1) * $die_east / (2 ** ($level + 1))}
}
proc channel_node {port channel level index} {
  global nodes channel_y west_x root_y trunk_hop
  set key "$port $channel $level $index"
  if {[info exists nodes($key)]} {
    return $nodes($key)
  }
  set y [dict get $channel_y $channel]
  set x [node_x $level $index]
  set name ${port}_trunk_${channel}_[expr {int(round($x))}]
  if {$level > 0} {
    set parent [channel_node $port $channel [expr {$level - 1}] [expr {$index / 2}]]
    set nodes($key) [trunk_hop $name [node_x [expr {$level - 1}] [expr {$index / 2}]] $y $x $y $parent]
    return $nodes($key)
  }
  # The channel's middle is reached from the root along the west channel and
  # then the channel, in even hops.
  set feed [trunk_hop ${port}_trunk_${channel}_feed $west_x $root_y $west_x $y $nodes($port)]
  set length [expr {$x - $west_x}]
  set count [expr {int(ceil($length / $trunk_hop - 1e-6))}]
  set net $feed
  for {set step 1} {$step < $count} {incr step} {
    set net [trunk_buffer ${port}_trunk_${channel}_hop$step [expr {$west_x + $length * $step / $count}] $y $net]
  }
  set nodes($key) [trunk_buffer $name $x $y $net]
  return $nodes($key)
}

# Sinks in the west and east channels get side taps of their own, two
# beside each partition row, fed from the nearest node of the level above
# the taps along the horizontal channel and then up or down the side
# channel. A side tap is a buffer later than a channel tap, which the
# balance below takes up. On the channel taps, the trees of the flops up
# the side channels had 50 um of wire to their leaves and up to 200 ps of
# clock slew at TT.
set tap_count [expr {2 ** $tap_levels}]
set sinks_by_port {}
set channels_used {south middle}
foreach port {clk ctl_clk} {
  set source [[$block findBTerm $port] getNet]
  foreach iterm [$source getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set channel [sink_channel [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    if {$channel eq "column"} {
      error "cts.tcl: [[$iterm getInst] getName] on $port stands in a column channel segment"
    }
    if {$channel eq "north" && "north" ni $channels_used} {
      lappend channels_used north
    }
    dict lappend sinks_by_port $port [list $iterm $x $y $channel]
  }
}
set root_y [expr {([tcl::mathfunc::min {*}[lmap channel $channels_used {dict get $channel_y $channel}]] + \
  [tcl::mathfunc::max {*}[lmap channel $channels_used {dict get $channel_y $channel}]]) / 2.0}]
set east_x [expr {($partition_east / double($dbu) + $die_east) / 2.0}]
set side_taps {}
foreach row {0 1} channel {south middle} {
  set bottom [expr {[lindex $partition_bottoms $row] / double($dbu)}]
  set height [expr {[lindex $partition_tops $row] / double($dbu) - $bottom}]
  foreach share {0.25 0.75} {
    foreach side {west east} x [list $west_x $east_x] {
      set feed [expr {$share < 0.5 ? $channel : [lindex {middle north} $row]}]
      lappend side_taps [list $side $x [expr {$bottom + $share * $height}] $feed]
    }
  }
}
proc side_node {port side x y feed} {
  global nodes tap_levels tap_count channel_y
  set key "$port $side $y"
  if {[info exists nodes($key)]} {
    return $nodes($key)
  }
  set level [expr {$tap_levels - 1}]
  set index [expr {$side eq "west" ? 0 : 2 ** $level - 1}]
  set parent [channel_node $port $feed $level $index]
  set name ${port}_trunk_${side}_[expr {int(round($y))}]
  set corner [trunk_hop ${name}_turn [node_x $level $index] [dict get $channel_y $feed] $x [dict get $channel_y $feed] $parent]
  set nodes($key) [trunk_hop $name $x [dict get $channel_y $feed] $x $y $corner]
  return $nodes($key)
}

# Every sink goes to its nearest tap: in the west and east channels a side
# tap, elsewhere a tap of the horizontal channels that the clock uses.
set tap_nets {}
foreach port {clk ctl_clk} {
  set nodes($port) [trunk_buffer ${port}_trunk_root $west_x $root_y [[$block findBTerm $port] getNet]]
  set taps {}
  foreach sink [dict get $sinks_by_port $port] {
    lassign $sink iterm x y channel
    set best {}
    if {$channel in {west east}} {
      foreach tap $side_taps {
        lassign $tap side tap_x tap_y feed
        if {$side ne $channel} continue
        set distance [expr {abs($y - $tap_y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance side $tap]
        }
      }
    } else {
      foreach channel $channels_used {
        set index [expr {max(0, min($tap_count - 1, int(floor($x / $die_east * $tap_count))))}]
        set distance [expr {abs($x - [node_x $tap_levels $index]) + abs($y - [dict get $channel_y $channel])}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance channel [list $channel $index]]
        }
      }
    }
    dict lappend taps [lrange $best 1 2] $iterm
  }
  foreach tap [lsort [dict keys $taps]] {
    lassign $tap kind place
    if {$kind eq "side"} {
      set net [side_node $port {*}$place]
    } else {
      set net [channel_node $port [lindex $place 0] $tap_levels [lindex $place 1]]
    }
    dict set tap_insts [[[$net getFirstOutput] getInst] getName] 1
    lappend tap_nets [$net getName]
    foreach iterm [dict get $taps $tap] {
      $iterm disconnect
      $iterm connect $net
    }
    puts "cts.tcl: $port tap [$net getName], [llength [dict get $taps $tap]] sinks"
  }
}

# Each partition pin gets a BUFx24 under it in its own channel, fed from the
# nearest node two levels above the taps, 95 um away. The buffer is thus a
# sibling of the nodes one level above the taps, and the partition's flops
# see that level's arrival plus the view's insertion.
set partition_buffers {}
foreach iterm $partition_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set channel [expr {abs($y - [dict get $channel_y south]) < abs($y - [dict get $channel_y middle]) ? "south" : "middle"}]
  set level [expr {$tap_levels - 1 - $partition_level}]
  set index [expr {max(0, min(2 ** $level - 1, int(floor($x / $die_east * 2 ** $level))))}]
  set parent [channel_node clk $channel $level $index]
  set name clk_partition_[[$iterm getInst] getName]
  set net [trunk_hop $name [node_x $level $index] [dict get $channel_y $channel] $x [dict get $channel_y $channel] $parent]
  $iterm connect $net
  lappend partition_buffers $name
}

# REGISTER TREES
# One tree under each tap, for tck and for every gated clock, built as the
# partition builds its own, from SLVT buffers, so that a tap's flops track
# the partition's insertion over the corners. This tree builder ignores
# -balance_levels and -obstruction_aware (CTS-0132, CTS-0128), so they are
# left out.
repair_clock_inverters
set gated_nets [lmap inst $clock_gates {
  [$inst findITerm GCLK] getNet
}]

# A gated clock with one sink in another channel, more than 100 um from its
# gate (a table flop or lockup latch that placement put in the middle
# channel), got a tree whose root stood between the two channels and came
# out 140 ps late. One or two such sinks are taken off the net while the
# tree builder runs and get a buffer of their own on the gate's output
# afterwards. The egress slots' 30 flops up the east channel stay on their
# tree, where they arrive with the rest.
set strays {}
foreach gate $clock_gates {
  set box [$gate getBBox]
  set gate_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set gate_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gate_channel [sink_channel $gate_x $gate_y]
  set far {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[sink_channel $x $y] ne $gate_channel && abs($x - $gate_x) + abs($y - $gate_y) > 100 * $dbu} {
      lappend far [list $iterm $x $y]
    }
  }
  if {[llength $far] && [llength $far] <= 2} {
    dict set strays [$gate getName] $far
    foreach sink $far {
      [lindex $sink 0] disconnect
    }
  }
}
# The net names are joined by hand, because a Tcl list would brace the
# escaped brackets in them and the tree builder would look up the braces.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx16f_ASAP7_75t_SL -dont_use_dummy_load -repair_clock_nets \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 40 \
  -clk_nets [join [list {*}$tap_nets tck {*}[lmap net $gated_nets {$net getName}]]]
foreach inst $clock_gates {
  $inst setPlacementStatus PLACED
}
set stray_buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set stray_count 0
dict for {gate sinks} $strays {
  set name clock_stray[incr stray_count]
  set buffer [odb::dbInst_create $block $stray_buffer_master $name]
  $buffer setLocation {*}[channel_point [expr {round([mean [lmap sink $sinks {lindex $sink 1}]])}] \
    [expr {round([mean [lmap sink $sinks {lindex $sink 2}]])}] [$stray_buffer_master getWidth] [$stray_buffer_master getHeight]]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_y]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[[$block findInst $gate] findITerm GCLK] getNet]
  [$buffer findITerm Y] connect $net
  foreach sink $sinks {
    [lindex $sink 0] connect $net
  }
  puts "cts.tcl: [llength $sinks] sinks of $gate on a buffer of their own"
}

# CLOCK BUFFERS OVER THE PARTITIONS
# The tree builder puts the branch points of a gated clock whose sinks lie
# in two channels over the partition between them, where the last
# legalization used to move them up to 110 um. They go to the nearest
# channel now, so that the balance below sees their real wires.
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  if {[sink_channel [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] ne "column"} continue
  $inst setLocation {*}[channel_point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [$master getWidth] [$master getHeight]]
  incr moved
}
puts "cts.tcl: $moved clock buffers moved off the partitions"
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement
report_cts

# CLOCK SLEW
# A gated clock that reaches one lockup latch or a few flops far from the
# rest of its sinks leaves them on a long wire, with up to 200 ps of slew.
# Each group of such pins within 30 um on one net gets a BUFx8 of its own at
# its middle. Clock slew at SS is within a few ps of TT, where the bound of
# 60 ps applies, so the pins are picked at 50 ps.
set slew_buffers 0
proc slow_pins {} {
  set pins {}
  foreach pin [get_pins [all_registers -clock_pins]] {
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > 50.0} {
      lappend pins $pin
    }
  }
  return $pins
}
set groups {}
foreach pin [slow_pins] {
  dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
}
dict for {net pins} $groups {
  set left [lmap pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }]
  while {[llength $left]} {
    lassign [lindex $left 0] first first_x first_y
    set group {}
    set rest {}
    foreach item $left {
      lassign $item pin x y
      if {abs($x - $first_x) + abs($y - $first_y) <= 30 * $dbu} {
        lappend group $item
      } else {
        lappend rest $item
      }
    }
    set left $rest
    set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
    lassign [channel_point [expr {round([mean [lmap item $group {lindex $item 1}]])}] \
      [expr {round([mean [lmap item $group {lindex $item 2}]])}] [$master getWidth] [$master getHeight]] x y
    insert_buffer -load_pins [lmap item $group {lindex $item 0}] -buffer_cell BUFx8_ASAP7_75t_SL \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_slew$slew_buffers -net_name clock_slew$slew_buffers
    incr slew_buffers
  }
}
estimate_parasitics -placement
puts "cts.tcl: $slew_buffers buffers at pins of [dict size $groups] clock nets over 50 ps of slew, [llength [slow_pins]] pins over it now"

# BALANCE
# A branch is the tree under one tap or clock gate. Its head is the pin
# where it leaves the trunk or the gate's clock input. The walk goes up
# through buffers, whatever their names, until it meets a trunk buffer, so
# that copies made by the tree builder or by repair end no branch early.
proc trunk_driver {iterm} {
  global trunk_insts
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "cts.tcl: the clock of [[$iterm getInst] getName] reaches a port before the trunk"
    }
    set inst [$driver getInst]
    if {[dict exists $trunk_insts [$inst getName]]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      error "cts.tcl: the clock of [[$iterm getInst] getName] passes [$inst getName] ([[$inst getMaster] getName])"
    }
    set iterm $input
  }
}
proc branch_head {iterm} {
  global trunk_insts
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    set inst [$driver getInst]
    if {[dict exists $trunk_insts [$inst getName]]} {
      return $iterm
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst findITerm CLK]
    }
    set iterm [$inst findITerm A]
  }
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set branches {}
set branch_taps {}
set tap_pins {}
foreach clock {core_clk ctl_clk} {
  foreach pin [register_clock_pins $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    set tap [[trunk_driver $iterm] getName]
    if {![dict exists $tap_insts $tap]} {
      error "cts.tcl: [get_full_name $pin] hangs on $tap, which is no tap"
    }
    set head [pin_name [branch_head $iterm]]
    dict lappend branches $head $pin
    dict set branch_taps $head $tap
    dict lappend tap_pins $tap/A $pin
  }
}
set partition_insertion [partition_balance_insertion SS]
lassign [partition_insertion SS] view_insertion
puts [format "cts.tcl: partition insertion in the view %.1f ps, balanced to %.1f ps" $view_insertion $partition_insertion]
proc partition_times {} {
  global partition_pins partition_insertion
  lmap iterm $partition_pins {
    expr {[lindex [edge_arrivals [get_pins [[$iterm getInst] getName]/clk]] 0] + $partition_insertion}
  }
}
proc summary {label times} {
  puts [format "cts.tcl: %s, %d sinks, %.1f to %.1f ps, mean %.1f ps" $label [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
}
proc balance_summary {stage} {
  summary "core_clk top flops $stage" [edge_arrivals [register_clock_pins core_clk]]
  summary "ctl_clk top flops $stage" [edge_arrivals [register_clock_pins ctl_clk]]
  summary "partition flops $stage" [partition_times]
}
balance_summary "as built"

# The partitions set the target. Their pins lie where the trunk reaches
# them, the farthest 735 um from the root, and their flops sit the view's
# insertion below that, which is more than any tap's own tree adds, so no
# branch of the top can be balanced to an earlier time. Each tap first gets
# delay buffers in front of it, as many as the latest tenth of its flops
# allows, and then every branch that is still more than the window early
# gets its own at its head. A tap is not held back by its single latest
# branch, because one late gate on the table's tap left the other 63 to be
# padded one by one. ctl_clk takes the same target, which keeps the two
# clocks together at every corner.
set target [mean [partition_times]]
set window 20.0
puts [format "cts.tcl: top branches balanced to the partitions' flops at %.1f ps, within %.1f ps" $target $window]
set before $delay_buffers
set tap_heads [dict keys $tap_pins]
pad $tap_heads [list apply {{branches branch_taps tap_heads target} {
  set needs {}
  dict for {head pins} $branches {
    dict lappend needs [dict get $branch_taps $head]/A \
      [list [expr {$target - [mean [edge_arrivals $pins]]}] [llength $pins]]
  }
  lmap tap $tap_heads {
    set total [tcl::mathop::+ {*}[lmap need [dict get $needs $tap] {lindex $need 1}]]
    set count 0
    foreach need [lsort -real -index 0 [dict get $needs $tap]] {
      incr count [lindex $need 1]
      if {$count > 0.1 * $total} break
    }
    lindex $need 0
  }
}} $branches $branch_taps $tap_heads $target] $window
puts "cts.tcl: [expr {$delay_buffers - $before}] delay buffers on [llength $tap_heads] taps"
balance_summary "after taps"

set before $delay_buffers
pad [dict keys $branches] [list apply {{branches target} {
  lmap pins [dict values $branches] {expr {$target - [mean [edge_arrivals $pins]]}}
}} $branches $target] $window
puts "cts.tcl: [expr {$delay_buffers - $before}] delay buffers on [dict size $branches] branches"
balance_summary "after branches"

# Late branches pull the top's mean above the partitions, which then get
# delay buffers of their own.
set before $delay_buffers
pad [lmap buffer $partition_buffers {string cat $buffer /A}] {apply {{} {
  set top [mean [edge_arrivals [register_clock_pins core_clk]]]
  lmap time [partition_times] {expr {$top - $time}}
}}} 8.0
puts "cts.tcl: [expr {$delay_buffers - $before}] delay buffers on the partitions, $delay_buffers in all"
balance_summary "balanced"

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
