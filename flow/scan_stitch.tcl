source flow/common.tcl
set level $::env(LEVEL)
read_db build/$level/place.odb
read_corner_libs SS
if {$level eq "zircon_redm"} {
  read_liberty build/redm_stream/redm_stream_SS.lib
}
read_constraints flow/$level.sdc
set_wire_estimates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETLIST HELPERS
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

proc cell_kind {inst} {
  set name [[$inst getMaster] getName]
  switch -regexp -- $name {
    {^(BUF|HB)} { return buffer }
    {^INV} { return inverter }
    {^ICG} { return gate }
    {^SDF[HL]} { return flop }
    {^DLL} { return latch }
    {^TIE} { return tie }
  }
  return other
}

proc input_net {inst} {
  set pin [expr {[cell_kind $inst] eq "gate" ? "CLK" : "A"}]
  return [[$inst findITerm $pin] getNet]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "scan_stitch.tcl: no shape for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [list $x $y]
}

# The clock port that a net comes from, through buffers, inverters and clock
# gates, and whether it arrives inverted.
proc clock_root {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return {}
    }
    lassign [driver_of $net] kind object
    if {$kind eq "port"} {
      return [list [$object getName] $inverted]
    }
    if {$kind ne "pin"} {
      return {}
    }
    set inst [$object getInst]
    switch [cell_kind $inst] {
      buffer {}
      gate {}
      inverter { set inverted [expr {!$inverted}] }
      default { return {} }
    }
    set net [input_net $inst]
  }
  return {}
}

# Loads on a net that can belong to a chain, looked for through buffers and
# inverters: scan inputs, lockup latches, partition scan pins and ports.
proc chain_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend loads [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    switch [cell_kind $inst] {
      flop {
        if {$pin eq "SI"} { lappend loads [list flop $inst] }
      }
      latch {
        if {$pin eq "D" && [string match scan_lockup* [$inst getName]]} {
          lappend loads [list latch $inst]
        }
      }
      buffer - inverter {
        set out [output_net $inst]
        if {$out ne "NULL"} {
          lappend loads {*}[chain_loads $out]
        }
      }
      default {
        if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
          lappend loads [list partition $iterm]
        }
      }
    }
  }
  return $loads
}

# Cells left driving nothing once a net lost its last load are removed,
# back to the first cell that still drives something else.
proc prune {net} {
  global block destroyed
  if {$net eq "NULL" || [dict exists $destroyed $net] || [llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[cell_kind $inst] ni {buffer inverter tie}} continue
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      prune $input
    }
  }
  if {![llength [$net getITerms]]} {
    dict set destroyed $net 1
    odb::dbNet_destroy $net
  }
}

# SCAN FLOPS
# The chains' head flops in the top's channels already sit between their
# scan_in port and partition pin, and are placed apart below.
set flops {}
set heads [dict create]
foreach inst [$block getInsts] {
  if {[cell_kind $inst] ne "flop"} continue
  if {[regexp {^g_channel\\?\[([0-9]+)\\?\]\.u_scan_head\.q\\?\[([0-9]+)\\?\]} [$inst getName] -> channel bit]} {
    dict set heads [expr {4 * $channel + $bit}] $inst
    continue
  }
  lappend flops $inst
}
if {![llength $flops]} {
  error "scan_stitch.tcl: no scan flops in $level"
}

# Domains are the clock port and the active edge. A flop whose clock reaches
# no port through buffers, inverters and gates stops the stage.
array set domain {}
array set edge {}
array set position {}
foreach flop $flops {
  set root [clock_root [[$flop findITerm CLK] getNet]]
  if {![llength $root]} {
    error "scan_stitch.tcl: clock of [$flop getName] reaches no port"
  }
  lassign $root port inverted
  set falling [string match SDFL* [[$flop getMaster] getName]]
  set edge($flop) [expr {$falling ^ $inverted ? "fall" : "rise"}]
  set domain($flop) $port
  set position($flop) [centre $flop]
}

# SYNCHRONIZERS
# A first stage keeps its next stage as its only successor in the chain, so
# its output feeds no third flop and the crossings check still finds the
# synchronizer's structure.
proc next_stage {flop} {
  set found {}
  set nets [list [[$flop findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set kind [cell_kind $inst]
      if {$kind eq "flop" && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      } elseif {$kind in {buffer inverter}} {
        lappend nets [output_net $inst]
      }
    }
  }
  return $found
}

set first_stages {}
foreach flop $flops {
  if {[string match *_sync.meta* [$flop getName]]} {
    lappend first_stages $flop
  }
}
array set successor {}
foreach flop $first_stages {
  set next [next_stage $flop]
  if {[llength $next] != 1} {
    error "scan_stitch.tcl: synchronizer stage [$flop getName] feeds [llength $next] flops"
  }
  if {$domain($next) ne $domain($flop)} {
    error "scan_stitch.tcl: synchronizer [$flop getName] changes clock"
  }
  set successor($flop) $next
}
puts "scan_stitch.tcl: [llength $first_stages] synchronizer first stages kept with their next stage"

# UNITS
# A unit is a flop, or a synchronizer's stages in order, and is placed in the
# chain as one.
set units {}
array set members {}
array set unit_x {}
array set unit_y {}
array set held {}
foreach flop $first_stages {
  set held($successor($flop)) 1
}
foreach flop $flops {
  if {[info exists held($flop)]} continue
  set stages [list $flop]
  while {[info exists successor([lindex $stages end])]} {
    lappend stages $successor([lindex $stages end])
  }
  set unit [llength $units]
  lappend units $unit
  set members($unit) $stages
  lassign $position($flop) unit_x($unit) unit_y($unit)
}
set counted 0
foreach unit $units {
  incr counted [llength $members($unit)]
}
if {$counted != [llength $flops]} {
  error "scan_stitch.tcl: units hold $counted of [llength $flops] flops"
}

# SEGMENTS
# The partition has a segment for each scan_in bit, from the port and back to
# the scan_out bit of the same index. At the top, scan_in[k] stays joined to
# the scan_in pin of partition k/4, bit k mod 4, as in the RTL, and segment k
# runs from the scan_out pin of the same bit through the top's flops to
# scan_out[k].
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm "scan_in\[0\]"] ne "NULL"} {
    dict set partitions [$inst getName] $inst
  }
}
set segment_count 0
while {[$block findBTerm "scan_in\[$segment_count\]"] ne "NULL"} {
  incr segment_count
}
if {!$segment_count} {
  error "scan_stitch.tcl: no scan_in ports in $level"
}
array set start_point {}
array set end_point {}
array set entry_point {}
for {set segment 0} {$segment < $segment_count} {incr segment} {
  set start_point($segment) [port_centre [$block findBTerm "scan_in\[$segment\]"]]
  set end_point($segment) [port_centre [$block findBTerm "scan_out\[$segment\]"]]
  if {[dict size $partitions]} {
    set partition [dict get $partitions u_stream[expr {$segment / 4}]]
    set bit [expr {$segment % 4}]
    set entry_point($segment) [pin_centre [$partition findITerm "scan_in\[$bit\]"]]
    set start_point($segment) [pin_centre [$partition findITerm "scan_out\[$bit\]"]]
  }
}

# Segment sizes differ by one flop at most.
set total [llength $flops]
array set target {}
for {set segment 0} {$segment < $segment_count} {incr segment} {
  set target($segment) [expr {$total / $segment_count + ($segment < $total % $segment_count)}]
}

proc unit_size {unit} {
  global members
  return [llength $members($unit)]
}

proc distance {ax ay bx by} {
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Domains in a segment: the other clocks first and the main clock last (at
# the top the partitions' clock, which the scan ports are timed against), so
# that a top segment leaves its partition through one latch and ends on the
# main clock at its scan_out port. In each clock the falling-edge flops come
# ahead of the rising-edge ones.
if {[dict size $partitions]} {
  set main_clock [lindex [clock_root [[[lindex [dict values $partitions] 0] findITerm clk] getNet]] 0]
} else {
  set main_clock [lindex [clock_root [[[lindex $flops 0] findITerm CLK] getNet]] 0]
}
proc domain_key {unit} {
  global members domain edge main_clock
  set flop [lindex $members($unit) 0]
  return [list [expr {$domain($flop) eq $main_clock}] $domain($flop) [expr {$edge($flop) eq "rise"}]]
}

proc sort_keys {keys} {
  return [lsort -index 0 -integer [lsort -index 1 [lsort -index 2 -integer $keys]]]
}

# A sorted list of units is cut into consecutive bins of the given sizes. A
# unit of two stages that would overrun a bin by one waits for the next bin.
proc cut {sorted sizes} {
  set bins {}
  set waiting {}
  set index 0
  foreach wanted $sizes {
    set size 0
    set bin {}
    set carried $waiting
    set waiting {}
    foreach unit $carried {
      lappend bin $unit
      incr size [unit_size $unit]
    }
    while {$size < $wanted && $index < [llength $sorted]} {
      set unit [lindex $sorted $index]
      incr index
      if {$size + [unit_size $unit] > $wanted} {
        lappend waiting $unit
        continue
      }
      lappend bin $unit
      incr size [unit_size $unit]
    }
    lappend bins $bin
  }
  if {[llength $waiting] || $index < [llength $sorted]} {
    error "scan_stitch.tcl: units left over after cutting bins of $sizes"
  }
  return $bins
}

proc sorted_by {units coordinate} {
  upvar #0 unit_$coordinate values
  set records {}
  foreach unit $units {
    lappend records [list $unit $values($unit)]
  }
  return [lmap record [lsort -real -index 1 $records] {lindex $record 0}]
}

# Segments are dealt their units in order of domain and then of x, so that
# each clock fills as few segments as it can.
proc deal {group segments} {
  global share
  set keyed [dict create]
  foreach unit $group {
    dict lappend keyed [domain_key $unit] $unit
  }
  set sorted {}
  foreach key [sort_keys [dict keys $keyed]] {
    lappend sorted {*}[sorted_by [dict get $keyed $key] x]
  }
  set dealt [dict create]
  foreach segment $segments bin [cut $sorted [lmap segment $segments {set share($segment)}]] {
    dict set dealt $segment $bin
  }

  return $dealt
}

# TAILS
# The kit's scan flops time SI whatever SE is, and the scan ports keep 40% of
# the period in every mode, so each top segment must meet the core period hop
# by hop. Its tail starts on the flop nearest the partition's scan_out pin and
# steps back toward the west edge over main-clock flops at most 200 um apart,
# to a main-clock flop next to its scan_out port. The other flops are dealt
# out afterwards, and each segment takes its share of them near its partition
# ahead of the tail.
set step [expr {round(200 * $dbu)}]
array set tail {}
array set taken {}
array set share {}
for {set segment 0} {$segment < $segment_count} {incr segment} {
  set tail($segment) {}
}

proc nearest {point count} {
  global free taken unit_x unit_y
  set records {}
  foreach unit $free {
    if {![info exists taken($unit)]} {
      lappend records [list $unit [distance {*}$point $unit_x($unit) $unit_y($unit)]]
    }
  }
  return [lrange [lsort -integer -index 1 $records] 0 [expr {$count - 1}]]
}

# Flops from a point toward a goal, each the one within a step that lies
# nearest the goal, until the goal is a step away.
proc stepping {from goal} {
  global free taken unit_x unit_y step
  set found {}
  lassign $from x y
  while {[distance $x $y {*}$goal] > $step} {
    set best {}
    set left [distance $x $y {*}$goal]
    foreach unit $free {
      if {[info exists taken($unit)] || [distance $x $y $unit_x($unit) $unit_y($unit)] > $step} continue
      set remaining [distance $unit_x($unit) $unit_y($unit) {*}$goal]
      if {$remaining < $left} {
        set best $unit
        set left $remaining
      }
    }
    if {$best eq ""} {
      error "scan_stitch.tcl: no free flop within a step of $x $y on the way to $goal"
    }
    set taken($best) 1
    lappend found $best
    set x $unit_x($best)
    set y $unit_y($best)
  }
  return $found
}

if {[dict size $partitions]} {
  set free {}
  foreach unit $units {
    if {[unit_size $unit] == 1 && [domain_key $unit] eq [list 1 $main_clock 1]} {
      lappend free $unit
    }
  }

  # Port flops
  # Each port is offered its nearest flops, and the closest pairs are taken
  # first over all ports.
  set offers {}
  for {set segment 0} {$segment < $segment_count} {incr segment} {
    foreach record [nearest $end_point($segment) $segment_count] {
      lappend offers [list $segment {*}$record]
    }
  }
  array set port_flop {}
  foreach offer [lsort -integer -index 2 $offers] {
    lassign $offer segment unit
    if {[info exists taken($unit)] || [info exists port_flop($segment)]} continue
    set port_flop($segment) $unit
    set taken($unit) 1
  }

  # Steps
  for {set segment 0} {$segment < $segment_count} {incr segment} {
    set turn [lindex [nearest $start_point($segment) 1] 0 0]
    set taken($turn) 1
    set last $port_flop($segment)
    set tail($segment) [concat [list $turn] \
      [stepping [list $unit_x($turn) $unit_y($turn)] [list $unit_x($last) $unit_y($last)]] [list $last]]
  }
}

set dealt_units {}
for {set segment 0} {$segment < $segment_count} {incr segment} {
  set share($segment) [expr {$target($segment) - [llength $tail($segment)]}]
}
foreach unit $units {
  if {![info exists taken($unit)]} {
    lappend dealt_units $unit
  }
}

set segment_units [dict create]
if {[dict size $partitions]} {
  # The top's flops are cut into columns by x, as many as each column of
  # partitions takes, and each column by y among its partitions from south to
  # north.
  set columns [dict create]
  dict for {name partition} $partitions {
    regexp {([0-9]+)$} $name -> index
    lassign [pin_centre [$partition findITerm "scan_in\[0\]"]] x y
    dict lappend columns $x [list $index $y]
  }
  set sizes {}
  set stacks {}
  foreach x [lsort -integer [dict keys $columns]] {
    set stack [lmap entry [lsort -integer -index 1 [dict get $columns $x]] {lindex $entry 0}]
    set room {}
    foreach index $stack {
      lappend room [tcl::mathop::+ {*}[lmap bit {0 1 2 3} {set share([expr {4 * $index + $bit}])}]]
    }
    lappend stacks [list $stack $room]
    lappend sizes [tcl::mathop::+ {*}$room]
  }
  set groups [dict create]
  foreach column [cut [sorted_by $dealt_units x] $sizes] stack $stacks {
    lassign $stack indices room
    foreach index $indices group [cut [sorted_by $column y] $room] {
      dict set groups $index $group
    }
  }
  dict for {index group} $groups {
    set segments [list [expr {4 * $index}] [expr {4 * $index + 1}] [expr {4 * $index + 2}] [expr {4 * $index + 3}]]
    set segment_units [dict merge $segment_units [deal $group $segments]]
  }
} else {
  set segments {}
  for {set segment 0} {$segment < $segment_count} {incr segment} {
    lappend segments $segment
  }
  set segment_units [deal $dealt_units $segments]
}

# ORDER
# Each domain of a segment is walked as a snake through bands 3.24 um wide
# (twelve rows), then crossings in the path are undone by reversing stretches
# of up to 40 units.
set band [expr {round(3.24 * $dbu)}]

proc snake {group axis ascending} {
  global unit_x unit_y band
  if {![llength $group]} {
    return {}
  }
  set records {}
  foreach unit $group {
    if {$axis eq "x"} {
      lappend records [list $unit $unit_x($unit) $unit_y($unit)]
    } else {
      lappend records [list $unit $unit_y($unit) $unit_x($unit)]
    }
  }
  set low [lindex [lsort -real -index 1 $records] 0 1]
  set high [lindex [lsort -real -index 1 $records] end 1]
  set banded {}
  foreach record $records {
    lassign $record unit along across
    set offset [expr {$ascending ? $along - $low : $high - $along}]
    lappend banded [list $unit [expr {int($offset / $band)}] $across]
  }
  set banded [lsort -integer -index 1 [lsort -real -index 2 $banded]]
  set order {}
  set run {}
  set current -1
  set turn 0
  foreach record [concat $banded [list {{} -2 0}]] {
    lassign $record unit index
    if {$index != $current} {
      if {[llength $run]} {
        lappend order {*}[expr {$turn ? [lreverse $run] : $run}]
        set turn [expr {!$turn}]
      }
      set run {}
      set current $index
    }
    lappend run $unit
  }
  return $order
}

proc untangle {order start end} {
  global unit_x unit_y
  set xs [list [lindex $start 0]]
  set ys [list [lindex $start 1]]
  foreach unit $order {
    lappend xs $unit_x($unit)
    lappend ys $unit_y($unit)
  }
  lappend xs [lindex $end 0]
  lappend ys [lindex $end 1]
  set path [concat [list {}] $order [list {}]]
  set last [llength $order]
  for {set pass 0} {$pass < 8} {incr pass} {
    set improved 0
    for {set i 1} {$i < $last} {incr i} {
      set ax [lindex $xs [expr {$i - 1}]]
      set ay [lindex $ys [expr {$i - 1}]]
      set bx [lindex $xs $i]
      set by [lindex $ys $i]
      set stop [expr {min($last, $i + 40)}]
      for {set j [expr {$i + 1}]} {$j <= $stop} {incr j} {
        set cx [lindex $xs $j]
        set cy [lindex $ys $j]
        set dx [lindex $xs [expr {$j + 1}]]
        set dy [lindex $ys [expr {$j + 1}]]
        set gain [expr {abs($ax - $bx) + abs($ay - $by) + abs($cx - $dx) + abs($cy - $dy)
                        - abs($ax - $cx) - abs($ay - $cy) - abs($bx - $dx) - abs($by - $dy)}]
        if {$gain > 0} {
          set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
          set xs [lreplace $xs $i $j {*}[lreverse [lrange $xs $i $j]]]
          set ys [lreplace $ys $i $j {*}[lreverse [lrange $ys $i $j]]]
          set bx [lindex $xs $i]
          set by [lindex $ys $i]
          set improved 1
        }
      }
    }
    if {!$improved} break
  }
  return [lrange $path 1 end-1]
}

proc hops {order start end} {
  global unit_x unit_y
  lassign $start x y
  set lengths {}
  foreach unit $order {
    lappend lengths [distance $x $y $unit_x($unit) $unit_y($unit)]
    set x $unit_x($unit)
    set y $unit_y($unit)
  }
  lappend lengths [distance $x $y {*}$end]
  return $lengths
}

proc total {lengths} {
  return [tcl::mathop::+ 0 {*}$lengths]
}

# In the partition both ends of a segment lie at the ports, so each domain
# goes out along the half of its strip away from the ports and comes back
# along the other. In the top the dealt flops run from the partition pin to
# the tail's first flop, and each domain is a snake across x in whichever
# direction joins it to the path better.
array set order {}
array set path_um {}
array set longest_um {}
array set port_um {}
set snake_length 0
set final_length 0
dict for {segment group} $segment_units {
  set keyed [dict create]
  foreach unit $group {
    dict lappend keyed [domain_key $unit] $unit
  }
  set snaked {}
  set path {}
  set from $start_point($segment)
  set to $end_point($segment)
  if {[llength $tail($segment)]} {
    set first [lindex $tail($segment) 0]
    set to [list $unit_x($first) $unit_y($first)]
  }
  foreach key [sort_keys [dict keys $keyed]] {
    set part [dict get $keyed $key]
    if {[dict size $partitions]} {
      set walks [list [snake $part x 1] [snake $part x 0]]
    } else {
      set middle [lindex [lsort -real [lmap unit $part {set unit_x($unit)}]] [expr {[llength $part] / 2}]]
      set west {}
      set east {}
      foreach unit $part {
        if {$unit_x($unit) < $middle} { lappend west $unit } else { lappend east $unit }
      }
      if {$middle < [lindex $from 0]} {
        set walks [list [concat [snake $west y 1] [snake $east y 0]]]
      } else {
        set walks [list [concat [snake $east y 1] [snake $west y 0]]]
      }
    }
    set best {}
    foreach walk $walks {
      set length [total [hops $walk $from $to]]
      if {![llength $best] || $length < [lindex $best 0]} {
        set best [list $length $walk]
      }
    }
    set walk [lindex $best 1]
    lappend snaked {*}$walk
    set walk [untangle $walk $from $to]
    lappend path {*}$walk
    set last [lindex $walk end]
    set from [list $unit_x($last) $unit_y($last)]
  }
  set snaked [concat $snaked $tail($segment)]
  set path [concat $path $tail($segment)]
  set lengths [hops $path $start_point($segment) $end_point($segment)]
  set snake_length [expr {$snake_length + [total [hops $snaked $start_point($segment) $end_point($segment)]]}]
  set final_length [expr {$final_length + [total $lengths]}]
  set path_um($segment) [expr {[total $lengths] / double($dbu)}]
  set port_um($segment) [list [expr {[lindex $lengths 0] / double($dbu)}] [expr {[lindex $lengths end] / double($dbu)}]]
  set longest_um($segment) [expr {[tcl::mathfunc::max 0 {*}[lrange $lengths 1 end-1]] / double($dbu)}]
  set order($segment) {}
  foreach unit $path {
    lappend order($segment) {*}$members($unit)
  }
}
puts [format "scan_stitch.tcl: path %.0f um as snakes, %.0f um untangled" \
  [expr {$snake_length / double($dbu)}] [expr {$final_length / double($dbu)}]]

# STITCH
# Each scan input is moved from the flop's own output to the chain. A lockup
# latch, open while its clock is low, follows the launching flop wherever the
# clock changes. It takes the launching flop's own clock net, so it sits on
# the same branch of the tree. The latch after a partition's scan_out pin
# takes the net at the partition's clk pin, and the latch ahead of its
# scan_in pin takes the head flop's clock net.
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set stale {}
set lockups [dict create]

proc add_lockup {segment clock source location after} {
  global block latch_master lockups
  set name scan_lockup_${segment}_[llength [dict get $lockups $segment]]
  set latch [odb::dbInst_create $block $latch_master $name]
  [$latch findITerm D] connect $source
  [$latch findITerm CLK] connect $clock
  # The net takes a name of its own, since a written netlist cannot hold an
  # instance and a net of one name.
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  dict lappend lockups $segment [list $name $after]
  return $output
}

# The net from scan_in[k] to its partition pin runs up to 0.8 mm through the
# channels. Placement does not time the partitions' scan arcs and leaves its
# buffer next to the port, and the pin's Liberty sets no slew limit, so
# repair_design would not split the wire either. A repeater therefore goes
# every 100 um or less, along the west channel to the channel under the pin
# and then along that channel.
set repeater_master [$db findMaster BUFx12f_ASAP7_75t_R]
set spacing [expr {round(100 * $dbu)}]
set lane_offset [expr {round(6 * $dbu)}]

proc add_repeaters {prefix pin offset} {
  global block repeater_master spacing
  set net [$pin getNet]
  lassign [driver_of $net] kind driver
  if {$kind eq "port"} {
    lassign [port_centre $driver] x y
  } elseif {$kind eq "pin"} {
    lassign [pin_centre $driver] x y
  } else {
    error "scan_stitch.tcl: the net of [[$pin getInst] getName]/[[$pin getMTerm] getName] has no driver"
  }
  lassign [pin_centre $pin] pin_x pin_y
  set lane [expr {$pin_y - $offset}]
  set upright [expr {abs($lane - $y)}]
  set length [expr {$upright + abs($pin_x - $x)}]
  set count [expr {$length / $spacing}]
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$index * $length / ($count + 1)}]
    if {$along <= $upright} {
      set location [list $x [expr {$lane > $y ? $y + $along : $y - $along}]]
    } else {
      set across [expr {$along - $upright}]
      set location [list [expr {$pin_x > $x ? $x + $across : $x - $across}] $lane]
    }
    set name ${prefix}_$index
    set repeater [odb::dbInst_create $block $repeater_master $name]
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_y]
    [$repeater findITerm Y] connect $net
    $repeater setLocation {*}$location
    $repeater setPlacementStatus PLACED
  }
  $pin disconnect
  $pin connect $net
  return $count
}

# A head flop goes halfway along the same path from its port to its partition
# pin, in the channel under the pin or in the west channel, so that each half
# is a short part of the period. Its output inverter goes with it.
proc place_head {head port pin} {
  global lane_offset
  lassign [port_centre $port] x y
  lassign [pin_centre $pin] pin_x pin_y
  set lane [expr {$pin_y - $lane_offset}]
  set upright [expr {abs($lane - $y)}]
  set along [expr {($upright + abs($pin_x - $x)) / 2}]
  if {$along <= $upright} {
    set location [list $x [expr {$lane > $y ? $y + $along : $y - $along}]]
  } else {
    set across [expr {$along - $upright}]
    set location [list [expr {$pin_x > $x ? $x + $across : $x - $across}] $lane]
  }
  $head setLocation {*}$location
  $head setPlacementStatus PLACED
  set net [[$head findITerm QN] getNet]
  while {$net ne "NULL"} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[cell_kind $inst] in {buffer inverter}} {
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        set next [output_net $inst]
      }
    }
    set net $next
  }
}

# The head's lead-in is rebuilt from the port, because the buffers that
# placement left on it stand where the head was before it moved.
proc add_lead {segment head port} {
  global stale
  set data [$head findITerm D]
  set scan [$head findITerm SI]
  lappend stale [$data getNet]
  $data disconnect
  $scan disconnect
  $data connect [$port getNet]
  set count [add_repeaters scan_lead_$segment $data 0]
  $scan connect [$data getNet]
  return $count
}

# The entry latch goes in the channel under the partition pin, on the head
# flop's clock net, and the repeaters run from the head flop to the latch. Open
# while the clock is low, it passes the head's data on within the same cycle,
# so the path to the partition keeps the whole period, and it holds the data
# past the rising edge at which the partition's flops capture. Only a
# rising-edge head flop is accepted.
proc add_entry_lockup {segment head pin} {
  global block dbu lockups
  set clock [[$head findITerm CLK] getNet]
  set root [clock_root $clock]
  if {![llength $root]} {
    error "scan_stitch.tcl: clock of [$head getName] reaches no port"
  }
  lassign $root port inverted
  if {[string match SDFL* [[$head getMaster] getName]] ^ $inverted} {
    error "scan_stitch.tcl: head flop [$head getName] captures on the falling edge of $port"
  }
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "scan_stitch.tcl: [[$pin getInst] getName]/[[$pin getMTerm] getName] has no net"
  }
  lassign [pin_centre $pin] x y
  $pin disconnect
  set output [add_lockup $segment $clock $net [list $x [expr {$y - $dbu}]] "[$head getName] ($port rise)"]
  $pin connect $output
  return [$block findInst [lindex [dict get $lockups $segment] end 0]]
}

proc thread {segment flops source} {
  global domain edge stale
  set previous {}
  foreach flop $flops {
    if {$previous ne "" && ($domain($previous) ne $domain($flop) ||
        ($edge($previous) eq "rise" && $edge($flop) eq "fall"))} {
      set source [add_lockup $segment [[$previous findITerm CLK] getNet] $source [$previous getLocation] \
        "[$previous getName] ($domain($previous) $edge($previous))"]
    }
    set scan_input [$flop findITerm SI]
    lappend stale [$scan_input getNet]
    $scan_input disconnect
    $scan_input connect $source
    set source [[$flop findITerm QN] getNet]
    set previous $flop
  }
  return [list $source $previous]
}

set repeaters 0
for {set segment 0} {$segment < $segment_count} {incr segment} {
  dict set lockups $segment {}
  set source [[$block findBTerm "scan_in\[$segment\]"] getNet]
  if {[dict size $partitions]} {
    # scan_in[k] reaches the partition pin through the head flop, its entry
    # latch and repeaters. The buffers that placement put between the
    # partition's scan_out pin and scan_out[k] are pruned once the pin leaves
    # its net. The exit latch goes in the channel under that pin, so its wire
    # from the pin stays short.
    set partition [dict get $partitions u_stream[expr {$segment / 4}]]
    set entry_pin [$partition findITerm "scan_in\[[expr {$segment % 4}]\]"]
    if {![dict exists $heads $segment]} {
      error "scan_stitch.tcl: no head flop for scan_in\[$segment\]"
    }
    set head [dict get $heads $segment]
    place_head $head [$block findBTerm "scan_in\[$segment\]"] $entry_pin
    incr repeaters [add_lead $segment $head [$block findBTerm "scan_in\[$segment\]"]]
    set latch [add_entry_lockup $segment $head $entry_pin]
    incr repeaters [add_repeaters scan_repeater_$segment [$latch findITerm D] $lane_offset]
    set exit_pin [$partition findITerm "scan_out\[[expr {$segment % 4}]\]"]
    if {[$exit_pin getNet] ne "NULL"} {
      lappend stale [$exit_pin getNet]
      $exit_pin disconnect
    }
    set returned [odb::dbNet_create $block scan_return_$segment]
    $exit_pin connect $returned
    lassign [pin_centre $exit_pin] x y
    set source [add_lockup $segment [[$partition findITerm clk] getNet] $returned [list $x [expr {$y - $dbu}]] \
      "[$partition getName]/[[$exit_pin getMTerm] getName] ($main_clock rise)"]
  }
  lassign [thread $segment $order($segment) $source] source previous

  # The RTL ties scan_out low through a port buffer, which is moved to the
  # chain. A tie cell on the port itself gets a buffer instead. At the top the
  # buffer that placement left on the port is moved beside it, because the
  # port's old route from the partition is gone.
  set port [$block findBTerm "scan_out\[$segment\]"]
  lassign [driver_of [$port getNet]] kind driver
  if {$kind eq "pin" && [cell_kind [$driver getInst]] eq "buffer"} {
    set port_buffer [$driver getInst]
    set input [$port_buffer findITerm A]
    lappend stale [$input getNet]
    $input disconnect
    $input connect $source
    if {[dict size $partitions]} {
      lassign [port_centre $port] x y
      $port_buffer setLocation $x $y
    }
  } else {
    if {$kind eq "pin"} {
      $driver disconnect
      lappend stale [$driver getNet]
    }
    set port_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$segment]
    [$port_buffer findITerm A] connect $source
    [$port_buffer findITerm Y] connect [$port getNet]
    lassign [port_centre $port] x y
    $port_buffer setLocation $x $y
    $port_buffer setPlacementStatus PLACED
  }
}

if {[dict size $partitions]} {
  puts "scan_stitch.tcl: $repeaters repeaters from the scan_in ports to the partition pins"
}

set removed [llength [$block getInsts]]
set destroyed [dict create]
foreach net [lsort -unique $stale] {
  prune $net
}
set removed [expr {$removed - [llength [$block getInsts]]}]
puts "scan_stitch.tcl: $removed cells removed with the placeholder connections"
global_connect

# LEGALIZATION
# The top's column channels are blocked between its horizontal channels, so
# a buffer that lands over a partition's middle is up to 68 um from a row,
# beyond the legalizer's default reach of 27 um (141 cells failed).
proc legalize {} {
  global level
  if {$level eq "zircon_redm"} {
    detailed_placement -max_displacement {100 80}
  } else {
    detailed_placement
  }
}
legalize

# ELECTRICAL REPAIR
# The chain's long hops, the lead-in from the scan_in ports to the partition
# pins and the return from the partition pins, are buffered here. As in
# placement, the case analysis on the test controls is lifted while the nets
# are repaired.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# TIMING REPAIR
# Each scan output now drives a wire to the next flop, which cost the
# partition 11 ps on its worst path, so the setup repair of placement is run
# again with its 45 ps margin. The kit's scan flops keep a setup arc on SI
# that ignores SE, so the functional modes time every chain hop at the core
# period, and the hops stay in this repair, as do the paths from the scan_in
# ports into the partitions, which the placement stages leave untimed.
repair_timing -setup -setup_margin 45
legalize
check_placement -verbose
global_connect

# CHECKS
# The chains are traced again from the database, through whatever buffers
# repair added, and the stage fails on a branch, a break, a flop in no segment
# or a segment out of balance. At the top scan_in[k] must reach its partition
# pin through its head flop and then one latch on the head flop's clock net,
# and each segment must leave the partition through a latch on its clk net
# and end on a main-clock flop.
set seen [dict create]

proc follow {segment net} {
  global seen
  set elements {}
  while 1 {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      error "scan_stitch.tcl: segment $segment has [llength $loads] chain loads after [llength $elements] cells"
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "flop"} {
      if {[dict exists $seen $object]} {
        error "scan_stitch.tcl: [$object getName] is in two segments"
      }
      dict set seen $object $segment
      set net [[$object findITerm QN] getNet]
    } elseif {$kind eq "latch"} {
      set net [[$object findITerm Q] getNet]
    } else {
      return [list $elements $kind $object]
    }
    lappend elements [list $kind $object]
  }
}

proc count {elements kind} {
  return [llength [lsearch -all -index 0 $elements $kind]]
}

proc on_main {element} {
  global main_clock
  lassign $element kind object
  return [expr {$kind eq "flop" && [lindex [clock_root [[$object findITerm CLK] getNet]] 0] eq $main_clock}]
}

set table {}
for {set segment 0} {$segment < $segment_count} {incr segment} {
  set start [[$block findBTerm "scan_in\[$segment\]"] getNet]
  set entry_latches 0
  if {[dict size $partitions]} {
    set partition [dict get $partitions u_stream[expr {$segment / 4}]]
    set bit [expr {$segment % 4}]
    set head [dict get $heads $segment]
    lassign [follow $segment $start] cells kind object
    if {$kind ne "partition" || [[$object getInst] getName] ne [$partition getName] || [[$object getMTerm] getName] ne "scan_in\[$bit\]"} {
      error "scan_stitch.tcl: scan_in\[$segment\] does not reach [$partition getName]/scan_in\[$bit\]"
    }
    if {[llength $cells] != 2 || [lindex $cells 0 1] ne $head} {
      error "scan_stitch.tcl: scan_in\[$segment\] passes [llength $cells] flops or latches on its way to [$partition getName], not its head flop and one latch"
    }
    lassign [lindex $cells 1] entry_kind entry
    if {$entry_kind ne "latch" || [[$entry findITerm CLK] getNet] ne [[$head findITerm CLK] getNet]} {
      error "scan_stitch.tcl: segment $segment enters [$partition getName] without a latch on the clock net of [$head getName]"
    }
    set entry_latches 1
    set start [[$partition findITerm "scan_out\[$bit\]"] getNet]
  }
  lassign [follow $segment $start] cells kind object
  if {[dict size $partitions]} {
    lassign [lindex $cells 0] first_kind first
    if {$first_kind ne "latch" || [[$first findITerm CLK] getNet] ne [[$partition findITerm clk] getNet]} {
      error "scan_stitch.tcl: segment $segment leaves [$partition getName] without a latch on its clk net"
    }
    if {![on_main [lindex $cells end]]} {
      error "scan_stitch.tcl: segment $segment does not end on a $main_clock flop"
    }
  }
  if {$kind ne "port" || [$object getName] ne "scan_out\[$segment\]"} {
    error "scan_stitch.tcl: segment $segment does not end at scan_out\[$segment\]"
  }
  lappend table [list $segment [count $cells flop] [expr {$entry_latches + [count $cells latch]}]]
}

set stray 0
foreach inst [$block getInsts] {
  if {[cell_kind $inst] ne "flop"} continue
  if {![dict exists $seen $inst]} {
    incr stray
    puts "scan_stitch.tcl: [$inst getName] is in no segment"
  } elseif {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    error "scan_stitch.tcl: [$inst getName] still feeds its own scan input"
  }
}
if {$stray} {
  error "scan_stitch.tcl: $stray scan flops left unstitched"
}

# REPORTS
# Distances are Manhattan, between cell centres and pins before legalization.
# The first and last hops of a segment are reported apart from the longest of
# the others, and at the top the distance from scan_in[k] to its partition pin.
puts ""
puts [format "%-8s %-22s %6s %8s %8s %7s %7s %7s %7s" segment partition flops lockups path_um entry_um \
  first_um last_um hop_um]
set lengths {}
set latch_total 0
foreach row $table {
  lassign $row segment length latches
  set through -
  set entry_um 0.0
  if {[dict size $partitions]} {
    set through "u_stream[expr {$segment / 4}] bit [expr {$segment % 4}]"
    set entry_um [expr {[distance {*}[port_centre [$block findBTerm "scan_in\[$segment\]"]] \
      {*}$entry_point($segment)] / double($dbu)}]
  }
  puts [format "%-8d %-22s %6d %8d %8.0f %7.1f %7.1f %7.1f %7.1f" $segment $through $length $latches \
    $path_um($segment) $entry_um {*}$port_um($segment) $longest_um($segment)]
  lappend lengths $length
  incr latch_total $latches
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "%d segments, %d flops, %d to %d a segment, %d lockup latches" \
  $segment_count [dict size $seen] $shortest $longest $latch_total]
dict for {segment list} $lockups {
  foreach entry $list {
    lassign $entry name after
    puts "lockup $name after $after"
  }
}
if {$longest - $shortest > 1} {
  error "scan_stitch.tcl: segments from $shortest to $longest flops"
}

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
puts "without the chain hops:"
set scan_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "name == SI"]
set_false_path -to $scan_inputs
report_worst_slack -max
report_tns
unset_path_exceptions -to $scan_inputs
report_check_types -max_slew -max_capacitance -max_fanout -violators

if {[info exists ::env(STITCH_DB)]} {
  write_db $::env(STITCH_DB)
} else {
  write_db build/$level/stitch.odb
}
