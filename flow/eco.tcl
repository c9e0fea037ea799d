source flow/common.tcl
set level $::env(LEVEL)
switch $level {
  redm_stream {
    set dir [expr {[info exists ::env(STREAM_BUILD)] ? $::env(STREAM_BUILD) : "build/redm_stream"}]
  }
  zircon_redm {
    source flow/zircon_redm/timing.tcl
    set dir [top_dir]
  }
  default {
    error "eco.tcl: no level $level"
  }
}
set rules $platform_dir/rcx_patterns.rules

# ROUNDS
# The first round repairs the route stage's database and writes eco.odb. At
# the top a second round repairs the first round's routed database and
# writes eco2.odb, with files named eco2_* in place of eco_*.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
switch $eco_round {
  1 {
    set eco_source route
    set eco_source_markers route_drc.rpt
    set eco_name eco
  }
  2 {
    set eco_source eco
    set eco_source_markers eco_drc.rpt
    set eco_name eco2
  }
  default {
    error "eco.tcl: no round $eco_round"
  }
}

# EXTRACTION SESSION
# Extraction rewrites the wires that it reads and drops the router's patches,
# so the routed database is extracted in a session of its own. The DEF that
# the new routes are compared with is written there too, and the router's
# checker counts the markers that it finds in the database as read.
if {[info exists ::env(ECO_EXTRACT)]} {
  read_db $::env(ECO_EXTRACT)
  write_def $::env(ECO_DEF)
  drt::check_drc -output_file $::env(ECO_CHECK)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $::env(ECO_SPEF)
  exit
}

# CORNERS AND FIGURES
proc load_timing {spef} {
  global level
  switch $level {
    redm_stream {
      source flow/redm_stream/corners.tcl
      read_repair_corners
    }
    zircon_redm {
      read_top_corners {SS FF}
      suppress_message STA 1062
    }
  }
  # Every net is estimated from placement first and then takes its
  # extracted parasitics, so that only the nets that the repair changes
  # are estimated again.
  set_wire_estimates
  estimate_parasitics -placement
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_constraints flow/$level.sdc
  if {$level eq "zircon_redm"} {
    set_propagated_clock [all_clocks]
  }
  set ::test_controls [get_ports -quiet {scan_en test_mode}]
}

proc routing_layers {} {
  global level
  switch $level {
    redm_stream {
      set_routing_layers -signal M2-M6 -clock M4-M6
      foreach layer {M1 M2 M3 M4 M5 M6} {
        set_global_routing_layer_adjustment $layer 0.25
      }
    }
    zircon_redm {
      set_routing_layers -signal M2-M7 -clock M4-M7
      set_global_routing_layer_adjustment M2-M7 0.25
    }
  }
}

# Pins over their slew or capacitance limit in one corner, with the worst
# slew there, from the timer's own check report.
proc electrical {corner} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators -scenes $corner
  set violators [utl::teeStringEnd]
  utl::teeStringBegin
  report_check_types -max_slew -scenes $corner
  set worst [utl::teeStringEnd]
  set lines [regexp -all -inline -line {^\S+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $violators]
  if {![regexp -line {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((VIOLATED|MET)\)$} $worst -> pin limit slew]} {
    error "eco.tcl: no slew check read at $corner"
  }
  set pins [lmap line $lines {lindex $line 0}]
  return [list [llength $lines] $slew $pin $pins $limit]
}

proc timing {corner} {
  set scene [sta::find_scene $corner]
  list [sta::format_time [sta::worst_slack_scene $scene max] 2] [sta::format_time [sta::worst_slack_scene $scene min] 2]
}

proc record {name value} {
  global figures
  lappend figures $name $value
  puts "eco.tcl: $name $value"
}

proc free_test_controls {} {
  if {$::test_controls ne {}} {
    unset_case_analysis $::test_controls
  }
}

proc hold_test_controls {} {
  if {$::test_controls ne {}} {
    set_case_analysis 0 $::test_controls
  }
}

# Slew, capacitance and slack in the functional mode, and the electrical
# misses and hold with the test controls free, as in shift and capture.
proc measure {when} {
  foreach corner {SS FF} {
    lassign [electrical $corner] count slew pin
    record electrical_misses_${when}_$corner $count
    record worst_slew_${when}_$corner "$slew $pin"
    lassign [timing $corner] setup hold
    record setup_${when}_$corner $setup
    record hold_${when}_$corner $hold
  }
  free_test_controls
  lassign [electrical SS] count slew pin
  record electrical_misses_${when}_test_free_SS $count
  record worst_slew_${when}_test_free_SS "$slew $pin"
  record hold_${when}_test_free_FF [lindex [timing FF] 1]
  hold_test_controls
}

proc write_figures {file} {
  global figures
  set output [open $file w]
  foreach {name value} $figures {
    puts $output "$name $value"
  }
  close $output
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

set figures {}
set step $::env(ECO_STEP)
if {$step eq "repair"} {
  set start [clock seconds]
  file delete -force $dir/$eco_name.odb $dir/${eco_name}_placed.odb $dir/${eco_name}_routed.odb $dir/$eco_name.rpt $dir/${eco_name}_repair.rpt \
    $dir/${eco_name}_drc.rpt $dir/${eco_name}_check_before.rpt $dir/${eco_name}_check_after.rpt
  exec env ECO_EXTRACT=$dir/$eco_source.odb ECO_DEF=$dir/${eco_name}_before.def ECO_SPEF=$dir/${eco_name}_before.spef \
    ECO_CHECK=$dir/${eco_name}_check_before.rpt \
    openroad -threads [thread_count] -exit -no_init [info script] >@ stdout 2>@ stderr

  # DATABASE AND FIGURES BEFORE
  read_db $dir/$eco_source.odb
  routing_layers
  load_timing $dir/${eco_name}_before.spef
  set ::dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
  set_dont_use $::dont_use
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  measure before

  # The route step checks its database against the cells of the route.
  set output [open $dir/${eco_name}_cells.txt w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set before_master($name) [[$inst getMaster] getName]
    set before_origin($name) [list {*}[$inst getOrigin] [$inst getOrient]]
    puts $output [list $name $before_master($name) {*}$before_origin($name)]
  }
  close $output
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set before_pins([$net getName]) [net_pins $net]
  }

  # REPAIR
  # Slew and hold are repaired with the test controls free, as in the route
  # stage, so that the scan enable's nets and the shift paths are judged
  # too. Buffers are never removed, so that every cell of the route stays.
  set second [expr {$level eq "zircon_redm" && $eco_round == 2}]
  if {$second} {
    source flow/zircon_redm/eco_second.tcl
  }
  global_route -start_incremental

  # The top's second round first buffers the ports that meet logic or a
  # partition pin, so that the repairs below size the new buffers.
  if {$second} {
    record port_buffers [buffer_ports $block $dbu BUFx4_ASAP7_75t_R]
  }

  # At the top the clock tree is balanced again on the route first, so that
  # hold repair meets only the skew that the route leaves.
  if {$level eq "zircon_redm"} {
    source flow/zircon_redm/clock_balance.tcl
    record clock_delay_buffers $balance_buffers
    # The port budgets count from the mean register arrival, which moved.
    read_constraints flow/$level.sdc
    set_propagated_clock [all_clocks]
    measure balanced
  }

  free_test_controls
  repair_design -slew_margin 10

  # repair_design judges a net by its driver's slew, so a long wire can still
  # bring a load over the limit: on the release route _33870_/B stayed at
  # 331.31 ps behind a BUFx2 whose own output read 242.81 ps. The driver of
  # each load that the extracted wires take within 10% of the limit gets at
  # least twice its drive strength in its own family, once; the resizer's
  # estimate of the changed net cannot judge it, so the route step's
  # extraction does. The margin is needed because a buffer that
  # repair_design adds is judged on estimated wires: wire6855/A read 319.05
  # ps here and 320.80 ps after the route step. The timer takes the tighter
  # of the design's and the library's limits, so the design's limit is
  # lowered for the search and then raised out of the way.
  set_max_transition [expr {0.9 * [lindex [electrical SS] 4]}] [current_design]
  proc next_drive {master} {
    if {![regexp {^([A-Za-z0-9]+)x([0-9]+)(f?)_ASAP7_75t_([A-Z]+)$} $master -> base drive fast vt]} {
      return ""
    }
    set best ""
    set best_drive 0
    foreach cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$vt] {
      set name [get_name $cell]
      if {![regexp "^${base}x(\[0-9\]+)(f?)_ASAP7_75t_${vt}\$" $name -> size]} continue
      if {$size < 2 * $drive} continue
      set usable 1
      foreach pattern $::dont_use {
        if {[string match $pattern $name]} {
          set usable 0
        }
      }
      if {!$usable} continue
      if {$best eq "" || $size < $best_drive} {
        set best $name
        set best_drive $size
      }
    }
    return $best
  }
  set upsized {}
  foreach corner {SS FF} {
    foreach pin [lindex [electrical $corner] 3] {
      set name $pin
      set load $pin
      set pin [get_pins -quiet $name]
      if {$pin eq {}} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      }
      # At the top an output port is a load of its own net too.
      set port {}
      if {$pin eq {}} {
        set port [get_ports -quiet $name]
        if {$port eq {}} {
          set port [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
        }
        if {$port eq {}} {
          error "eco.tcl: no pin or port $name"
        }
        if {[get_property $port direction] ne "output"} continue
        set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
        set driver [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == output"]
      } else {
        if {[get_property $pin direction] ne "input"} continue
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      }
      if {[llength $driver] != 1} continue
      set cell [get_cells -of_objects $driver]
      set name [get_full_name $cell]
      if {[dict exists $upsized $name]} continue
      set master [get_property $cell ref_name]
      set larger [next_drive $master]
      if {$larger eq ""} {
        puts "eco.tcl: no larger cell than $master for $name, which drives $load"
        continue
      }
      replace_cell $name $larger
      dict set upsized $name $larger
      puts "eco.tcl: $name from $master to $larger for the load $load"
    }
  }
  set_max_transition 1e6 [current_design]
  record drivers_upsized_for_loads [dict size $upsized]

  # The top repairs hold to 5 ps above the sign-off bound, not 15 ps. The
  # channel slices' shift paths sit a few ps under 15 ps all along the route
  # (7,914 endpoints, 717 of them below zero), and the 9,800 buffers that
  # 15 ps took broke the incremental route.
  set hold_margin [expr {$level eq "zircon_redm" ? 5 : 15}]
  repair_timing -hold -hold_margin $hold_margin -setup_margin 10 -skip_buffer_removal

  # Hold repair can stop with a few endpoints left (RSZ-0064). Each of them
  # gets a buffer of its own ahead of the pin, where setup allows it.
  proc hold_misses {} {
    set pins {}
    foreach path_end [find_timing_paths -path_delay min -scenes FF -group_path_count 200 \
                        -endpoint_path_count 1 -slack_max 0] {
      lappend pins [get_full_name [$path_end pin]]
    }
    lsort -unique $pins
  }

  proc setup_slack {pin} {
    set path_ends [find_timing_paths -path_delay max -scenes SS -to [get_pins $pin]]
    if {$path_ends eq {}} {
      return 1e9
    }
    sta::time_sta_ui [[lindex $path_ends 0] slack]
  }

  for {set round 1} {$round <= 3} {incr round} {
    set misses [hold_misses]
    if {$misses eq {}} break
    foreach pin $misses {
      if {[get_pins -quiet $pin] eq {}} {
        puts "eco.tcl: hold miss at port $pin left"
        continue
      }
      if {[setup_slack $pin] < 40.0} {
        puts "eco.tcl: hold miss at $pin left, setup too short for a buffer"
        continue
      }
      lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin] \
        -buffer_name eco_hold -net_name eco_hold_net \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      puts "eco.tcl: hold buffer ahead of $pin"
    }
  }
  hold_test_controls

  # Setup is repaired only where the hold buffers took it below zero.
  if {[sta::worst_slack_scene [sta::find_scene SS] max] < 0} {
    repair_timing -setup -setup_margin 5 -skip_buffer_removal
  }
  report_worst_slack -max
  report_worst_slack -min

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before_master($name)]} {
      puts "eco.tcl: added $name [[$inst getMaster] getName]"
      dict set touched $name $inst
    } elseif {$before_master($name) ne [[$inst getMaster] getName]} {
      puts "eco.tcl: resized $name $before_master($name) to [[$inst getMaster] getName]"
      dict set touched $name $inst
    }
  }

  # LEGALIZATION
  # Every cell that the repair left alone is locked, so that only new and
  # resized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $touched [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  # NETS TO REROUTE
  # A net loses its wires when its pins changed or a cell on it was added,
  # moved or resized. Every other net keeps its wires.
  set stripped {}
  foreach inst [dict values $touched] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set stripped [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![info exists before_pins($name)] || $before_pins($name) ne [net_pins $net]} {
      dict set stripped $name $net
    }
  }
  foreach net [dict values $stripped] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco.tcl: [dict size $stripped] nets lose their wires: [dict keys $stripped]"
  global_route -end_incremental -congestion_report_file $dir/${eco_name}_congestion.rpt

  # The top's second round then renews the nets that cross the front row in
  # a column channel and routes them on M6 and M7 (flow/zircon_redm/eco_second.tcl).
  if {$second} {
    set_routing_layers -signal M6-M7 -clock M6-M7
    global_route -start_incremental
    set renewed [renew_column_crossings $block [column_segments $block] $dbu]
    global_route -end_incremental -congestion_report_file $dir/${eco_name}_crossings_congestion.rpt
    routing_layers
    dict for {old fresh} $renewed {
      dict unset stripped $old
      dict set stripped $fresh [$block findNet $fresh]
    }
    record column_crossings_renewed [dict size $renewed]
  }

  set output [open $dir/${eco_name}_stripped.txt w]
  foreach name [dict keys $stripped] {
    puts $output [list $name]
  }
  close $output
  record repair_minutes [expr {([clock seconds] - $start) / 60}]
  write_figures $dir/${eco_name}_repair.rpt
  write_db $dir/${eco_name}_placed.odb
  exit
}
if {$step ne "route"} {
  error "eco.tcl: no step $step"
}

# DETAILED ROUTE
# The router's own schedule takes the whole level up again in its second
# pass, so the passes are stepped here. The first, in incremental mode (3),
# keeps every wire that is left and routes the nets without one. The later
# passes rip up only the nets at markers (mode 0) or near them (mode 2),
# until no marker is left or six passes bring no fewer. Repeated passes of
# one kind stopped doing any work on the partition (135 markers left from
# the third on), so the kind, the worker size and offset change from pass to
# pass, and the marker cost doubles every second pass.
#
# The first pass leaves two to five markers for each stripped net in the
# top's crowded channels (36,343 on 19,530 nets; 17,154 on 3,941 on the
# repaired RTL's route, whose total wire length it kept within 0.7%, 883,262
# against 877,690 um), which the later passes clear as they cleared the full
# route's. Six markers a net, and at least 2,000, bound a pass that kept the
# route; the full route's own first pass on that design left 27,512.
proc route_in_steps {report stripped_nets} {
  detailed_route -output_drc $report -single_step_dr -verbose 1
  drt::step_dr 7 0 3 8 0 8 0.95 3 true
  set markers [drt::detailed_route_num_drvs]
  set bound [expr {max(2000, 6 * $stripped_nets)}]
  puts "eco.tcl: $markers markers after the incremental pass on $stripped_nets stripped nets"
  if {$markers > $bound} {
    error "eco.tcl: $markers markers after the incremental pass, over $bound, so it has routed far more than the repair changed"
  }
  set best $markers
  set stalled 0
  foreach {size offset maze_iterations marker_cost mode} {
    7 0 8 32 0   7 -2 8 32 0   7 -5 8 32 0   7 -1 8 32 2
    14 -3 8 64 0   7 -4 8 64 2   14 -6 8 128 0   7 0 8 128 2
    14 -2 16 256 0   7 -5 16 256 2   14 -1 16 512 0   7 -3 16 512 2
  } {
    if {$markers == 0 || $stalled == 6} break
    drt::step_dr $size $offset $maze_iterations 8 $marker_cost 16 0.95 $mode false
    set markers [drt::detailed_route_num_drvs]
    puts "eco.tcl: $markers markers after a pass in mode $mode, size $size, offset $offset"
    if {$markers < $best} {
      set best $markers
      set stalled 0
    } else {
      incr stalled
    }
  }
  set ::router_markers $markers
  drt::step_end
}

# Net names in the router's messages, or the nets of the pins that they name.
proc named_nets {lines} {
  global block
  set nets {}
  foreach line $lines {
    foreach word [regexp -all -inline {[^\s,;:'"()]+} $line] {
      set net [$block findNet $word]
      if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name term_name]} {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [$inst findITerm $term_name] ne "NULL"} {
          set net [[$inst findITerm $term_name] getNet]
        }
      }
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

proc read_names {file} {
  set names {}
  set input [open $file]
  foreach line [split [string trim [read $input]] "\n"] {
    if {$line ne {}} {
      dict set names [lindex $line 0] 1
    }
  }
  close $input
  return $names
}

proc append_names {file names} {
  set output [open $file a]
  foreach name $names {
    puts $output [list $name]
  }
  close $output
}

# ROUTER SESSION
# Each start of the router runs in an OpenROAD session of its own (below),
# which reads a database, strips the nets listed in ECO_RESTRIP, routes,
# writes eco_routed.odb and eco_drc.rpt, and adds the nets that it stripped
# to the route step's list. Its last line in eco_router.txt is its marker
# count.
if {[info exists ::env(ECO_ROUTER)]} {
  read_db $::env(ECO_ROUTER)
  routing_layers
  set block [ord::get_db_block]
  set stripped [read_names $dir/${eco_name}_stripped_route.txt]
  set restrip {}
  foreach name [dict keys [read_names $::env(ECO_RESTRIP)]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "eco.tcl: no net $name to strip"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set stripped $name 1
    lappend restrip [$net getName]
  }
  append_names $dir/${eco_name}_stripped_route.txt $restrip
  puts "eco.tcl: [llength $restrip] nets at the last session's markers lose their wires: $restrip"

  # At the top the first session routes every signal net again and keeps
  # only the wires of the clock tree, which the repair step balanced on the
  # extracted route, and of the nets kept from repairs (the back-row ingress
  # wires); those are marked fixed for the router, and the router runs its
  # own schedule, as in the route stage. Routed into the wires that it kept,
  # the repair's 3,941 nets on the repaired RTL's route left 17,154 markers
  # after the first pass and still 11,899 at nine tenths of the second, 31
  # minutes in. With every signal net stripped, the stepped passes, which
  # rip up only the nets at markers, took the first pass's 28,740 markers
  # only to 19,960 at two fifths of the second, 15 minutes in, where the
  # route stage's second pass, of the router's own schedule, had taken
  # 27,512 to 3,289.
  set fixed {}
  if {[info exists ::env(ECO_SIGNALS)]} {
    set signals {}
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
      if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
        if {[$net getWireType] ne "FIXED"} {
          $net setWireType FIXED
          lappend fixed $net
        }
        continue
      }
      odb::dbWire_destroy [$net getWire]
      dict set stripped [$net getName] 1
      lappend signals [$net getName]
    }
    append_names $dir/${eco_name}_stripped_route.txt $signals
    puts "eco.tcl: [llength $signals] signal nets that kept their wires lose them, [dict size $stripped] in all without a wire; [llength $fixed] nets keep fixed wires"
  }
  proc route_whole {report stripped_nets} {
    detailed_route -output_drc $report -droute_end_iter 20 -verbose 1
    set input [open $report]
    set ::router_markers [regexp -all -line {^\s*violation type:} [read $input]]
    close $input
  }
  set route [expr {[info exists ::env(ECO_SIGNALS)] ? "route_whole" : "route_in_steps"}]

  # The router can stop on a pin without an access point (DRT-1231) on a
  # net that the repair did not touch, and its marker passes can leave a net
  # that they ripped up open (DRT-0206). Such nets lose their wires too, and
  # the router runs again, four times at most (it took two on the
  # partition). An open net that was already stripped stops the stage.
  set attempts 0
  while 1 {
    utl::teeStringBegin
    set failed [catch {$route $dir/${eco_name}_drc.rpt [dict size $stripped]} message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    puts "eco.tcl: detailed route failed: $message"
    set access [named_nets [regexp -all -inline -line {^.*DRT-1231.*$} $log]]
    set open [named_nets [regexp -all -inline -line {^.*pin not visited.*$} $log]]
    set again {}
    dict for {name net} [dict merge $access $open] {
      if {![dict exists $stripped $name]} {
        dict set again $name $net
      }
    }
    if {[dict size $again] == 0 || [incr attempts] > 4} {
      error "eco.tcl: detailed route failed, [dict size $open] nets open: $message"
    }
    foreach net [dict values $again] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      if {[$net getWireType] eq "FIXED"} {
        $net setWireType ROUTED
      }
      dict set stripped [$net getName] 1
    }
    append_names $dir/${eco_name}_stripped_route.txt [dict keys $again]
    puts "eco.tcl: [dict size $again] untouched nets stopped the router and are routed again: [dict keys $again]"
  }
  foreach net $fixed {
    $net setWireType ROUTED
  }
  write_db $dir/${eco_name}_routed.odb
  set output [open $dir/${eco_name}_router.txt a]
  puts $output "markers $::router_markers"
  close $output
  exit
}

# ROUTE STEP
# The first router session reads the placed database. Where it leaves
# markers, the next session reads its routed database with the nets named at
# the markers stripped, since the router's marker passes stop working on
# them within one session (135 markers left on the partition, pass after
# pass) and a new session routed them clean. Three sessions at most.
set start [clock seconds]
file delete -force $dir/$eco_name.odb $dir/${eco_name}_routed.odb $dir/${eco_name}_restart.odb $dir/$eco_name.rpt $dir/${eco_name}_drc.rpt \
  $dir/${eco_name}_check_after.rpt $dir/${eco_name}_router.txt $dir/${eco_name}_restrip.txt
file copy -force $dir/${eco_name}_stripped.txt $dir/${eco_name}_stripped_route.txt
close [open $dir/${eco_name}_restrip.txt w]
set router_input $dir/${eco_name}_placed.odb
set sessions 0
while 1 {
  incr sessions
  set signals [expr {$level eq "zircon_redm" && $sessions == 1 ? {ECO_SIGNALS=1} : {}}]
  exec env ECO_ROUTER=$router_input ECO_RESTRIP=$dir/${eco_name}_restrip.txt {*}$signals \
    openroad -threads [thread_count] -exit -no_init [info script] >@ stdout 2>@ stderr
  set input [open $dir/${eco_name}_router.txt]
  set lines [split [string trim [read $input]] "\n"]
  close $input
  if {[llength $lines] != $sessions || ![regexp {^markers (\d+)$} [lindex $lines end] -> router_markers]} {
    error "eco.tcl: router session $sessions wrote no marker count"
  }
  puts "eco.tcl: router session $sessions left $router_markers markers"
  if {$router_markers == 0 || $sessions == 3} break
  set report [open $dir/${eco_name}_drc.rpt]
  set sources [regexp -all -inline -line {^\s*srcs:.*$} [read $report]]
  close $report
  set restrip {}
  foreach line $sources {
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
      dict set restrip $name 1
    }
  }
  if {[dict size $restrip] == 0} {
    puts "eco.tcl: the markers name no net, so no further router session"
    break
  }
  set output [open $dir/${eco_name}_restrip.txt w]
  foreach name [dict keys $restrip] {
    puts $output [list $name]
  }
  close $output
  file rename -force $dir/${eco_name}_routed.odb $dir/${eco_name}_restart.odb
  set router_input $dir/${eco_name}_restart.odb
}

# ROUTED CELLS
# The routed database is checked against the cells of the route: none may
# be gone, and every cell that kept its master must keep its place.
read_db $dir/${eco_name}_routed.odb
write_def $dir/${eco_name}_after.def
routing_layers
set block [ord::get_db_block]
set input [open $dir/${eco_name}_repair.rpt]
foreach line [split [string trim [read $input]] "\n"] {
  regexp {^(\S+) (.*)$} $line -> name value
  record $name $value
}
close $input

set removed {}
set moved {}
set resized 0
set resized_moved 0
set kept {}
set input [open $dir/${eco_name}_cells.txt]
foreach line [split [string trim [read $input]] "\n"] {
  lassign $line name master x y orient
  dict set kept $name 1
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend removed $name
    continue
  }
  set here [list {*}[$inst getOrigin] [$inst getOrient]]
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
    if {$here ne [list $x $y $orient]} {
      incr resized_moved
    }
  } elseif {$here ne [list $x $y $orient]} {
    lappend moved "$name ($x $y $orient to $here)"
  }
}
close $input
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $kept [$inst getName]]} {
    incr added
  }
}
record cells_added $added
record cells_removed [llength $removed]
record cells_resized $resized
record cells_moved $resized_moved
if {$removed ne {}} {
  error "eco.tcl: [llength $removed] cells of the route are gone: [lrange $removed 0 9]"
}
if {$moved ne {}} {
  error "eco.tcl: [llength $moved] cells that the repair left alone moved: [lrange $moved 0 9]"
}

set stripped [read_names $dir/${eco_name}_stripped_route.txt]

# ROUTE CHECK
# The router's own count and its report must both be empty. Its checker,
# run alone on a database, finds a few markers that the router does not
# count (5 on a small block that it had left clean), so those figures
# before and after are kept for the record only.
proc markers {file} {
  set report [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  return $count
}
set markers [expr {max($::router_markers, [markers $dir/${eco_name}_drc.rpt])}]
drt::check_drc -output_file $dir/${eco_name}_check_after.rpt
record markers_before [markers $dir/$eco_source_markers]
record markers_after $markers
record checker_markers_before [markers $dir/${eco_name}_check_before.rpt]
record checker_markers_after [markers $dir/${eco_name}_check_after.rpt]

set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
record nets_without_wires [llength $unrouted]

# ROUTES BEFORE AND AFTER
# Each net's routing statement in the two DEFs, with its pieces sorted, since
# the router writes the wires that it kept back in its own order.
proc def_routes {file} {
  set input [open $file]
  set text [read $input]
  close $input
  set first [string first "\nNETS " $text]
  set last [string first "\nEND NETS" $text]
  if {$first < 0 || $last < 0} {
    error "eco.tcl: no NETS section in $file"
  }
  set routes {}
  foreach statement [split [string range $text $first $last] ";"] {
    if {![regexp {^\s*-\s+(\S+)} $statement -> name]} continue
    set pieces {}
    if {[regexp -indices {\+\s+(ROUTED|FIXED|COVER)\s} $statement at]} {
      set wiring [string range $statement [lindex $at 1] end]
      foreach piece [split [regsub -all {\s+NEW\s+} $wiring "\n"] "\n"] {
        set piece [regsub -all {\s+} [string trim $piece] " "]
        # A via that the router writes back loses its TAPER mark, which
        # changes no shape.
        regsub {^(\S+) TAPER (\( \S+ \S+ \) [^ ()]+)$} $piece {\1 \2} piece
        lappend pieces $piece
      }
    }
    dict set routes [string map {\\ {}} $name] [lsort $pieces]
  }
  return $routes
}
set routes_before [def_routes $dir/${eco_name}_before.def]
set routes_after [def_routes $dir/${eco_name}_after.def]
set unescaped {}
foreach name [dict keys $stripped] {
  dict set unescaped [string map {\\ {}} $name] 1
}
set rerouted {}
set rewired {}
dict for {name pieces} $routes_after {
  if {![dict exists $routes_before $name] || [dict get $routes_before $name] ne $pieces} {
    lappend rerouted $name
    if {![dict exists $unescaped $name]} {
      lappend rewired $name
    }
  }
}
record nets_stripped [dict size $stripped]
record nets_rerouted [llength $rerouted]
record other_nets_rewired [llength $rewired]
puts "eco.tcl: nets rewired although the stage kept their wires: $rewired"

# PARASITICS AFTER
# The routed database is written, so the extraction may now rewrite wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $dir/${eco_name}_after.spef
load_timing $dir/${eco_name}_after.spef
measure after
record route_minutes [expr {([clock seconds] - $start) / 60}]
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_figures $dir/$eco_name.rpt

set failures {}
if {$markers > 0} {
  lappend failures "the router left $markers markers, listed in $dir/${eco_name}_drc.rpt"
}
if {$unrouted ne {}} {
  lappend failures "[llength $unrouted] nets have no wire: [lrange $unrouted 0 9]"
}
if {$failures ne {}} {
  error "eco.tcl: [join $failures {; }]"
}
file rename -force $dir/${eco_name}_routed.odb $dir/$eco_name.odb
