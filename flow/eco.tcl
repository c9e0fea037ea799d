source flow/common.tcl
set level $::env(LEVEL)
set dir build/$level
set rules $platform_dir/rcx_patterns.rules

# EXTRACTION SESSION
# Extraction rewrites the wires that it reads and drops the router's patches,
# so the routed database is extracted in a session of its own, and this
# session extracts only after the result is written.
if {[info exists ::env(ECO_EXTRACT)]} {
  read_db $::env(ECO_EXTRACT)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $::env(ECO_SPEF)
  exit
}
exec env ECO_EXTRACT=$dir/route.odb ECO_SPEF=$dir/eco_before.spef \
  openroad -threads [thread_count] -exit -no_init [info script] >@ stdout 2>@ stderr

# DATABASE AND CORNERS
# Routing layers and adjustments are those of the level's global route, so
# that the incremental router sees the same capacities.
read_db $dir/route.odb
switch $level {
  redm_stream {
    source flow/redm_stream/corners.tcl
    read_repair_corners
    set_routing_layers -signal M2-M6 -clock M4-M6
    foreach layer {M1 M2 M3 M4 M5 M6} {
      set_global_routing_layer_adjustment $layer 0.25
    }
  }
  zircon_redm {
    source flow/zircon_redm/timing.tcl
    read_top_corners {SS FF}
    suppress_message STA 1062
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
  }
  default {
    error "eco.tcl: no level $level"
  }
}
foreach corner {SS FF} {
  read_spef -corner $corner $dir/eco_before.spef
}
set ::clock_tree_built 1
read_constraints flow/$level.sdc
if {$level eq "zircon_redm"} {
  set_propagated_clock [all_clocks]
}
set_wire_estimates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set block [ord::get_db_block]
set test_controls [get_ports -quiet {scan_en test_mode}]

# FIGURES
# Pins over their slew or capacitance limit in one corner, with the worst
# slew there, read from the timer's own check report.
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
  return [list [llength $lines] $slew $pin]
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

set figures {}
foreach corner {SS FF} {
  lassign [electrical $corner] count slew pin
  record electrical_misses_before_$corner $count
  record worst_slew_before_$corner "$slew $pin"
  lassign [timing $corner] setup hold
  record setup_before_$corner $setup
  record hold_before_$corner $hold
}
if {$test_controls ne {}} {
  unset_case_analysis $test_controls
  lassign [electrical SS] count slew pin
  record electrical_misses_before_test_free_SS $count
  set_case_analysis 0 $test_controls
}

# NETLIST BEFORE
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

proc wire_shape {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  list [$wire length] [$wire count]
}

foreach inst [$block getInsts] {
  set before_master([$inst getName]) [[$inst getMaster] getName]
  set before_origin([$inst getName]) [list {*}[$inst getOrigin] [$inst getOrient]]
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set before_pins([$net getName]) [net_pins $net]
  set before_wire([$net getName]) [wire_shape $net]
}

# REPAIR
# Electrical repair runs with the test controls free, as at global route, so
# that the scan enable's nets are judged too. Existing nets keep their
# extracted parasitics; new nets are estimated from placement.
global_route -start_incremental
if {$test_controls ne {}} {
  unset_case_analysis $test_controls
}
repair_design -slew_margin 10
if {$test_controls ne {}} {
  set_case_analysis 0 $test_controls
}

set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before_master($name)]} {
    lappend added $inst
  } elseif {$before_master($name) ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
set removed 0
foreach name [array names before_master] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
if {$removed > 0} {
  error "eco.tcl: repair removed $removed cells"
}
foreach inst $added {
  puts "eco.tcl: added [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $resized {
  puts "eco.tcl: resized [$inst getName] $before_master([$inst getName]) to [[$inst getMaster] getName]"
}

# LEGALISATION
# Every cell that the repair left alone is locked, so that only new and
# resized cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added && $inst ni $resized} {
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

foreach inst $locked {
  set name [$inst getName]
  if {[list {*}[$inst getOrigin] [$inst getOrient]] ne $before_origin($name)} {
    error "eco.tcl: locked cell $name moved"
  }
}

# NETS TO REROUTE
# A net is rerouted when its pins changed or a cell on it moved or changed
# size. Only those nets lose their wires.
set changed {}
foreach inst [concat $added $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![info exists before_pins($name)] || $before_pins($name) ne [net_pins $net]} {
    dict set changed $name $net
  }
}
foreach net [dict values $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco.tcl: nets to reroute [dict keys $changed]"
record cells_added [llength $added]
record cells_resized [llength $resized]

global_route -end_incremental -congestion_report_file $dir/eco_congestion.rpt

# DETAILED ROUTE
# The router's own schedule works over the whole partition again in its
# second pass, at the pace of a full route (25 minutes at four threads), so
# the passes are run one at a time. The first, in incremental mode (3),
# keeps the wires that are left and routes the nets without one. The second
# rips up only the nets at markers (mode 0). Its costs are assumed from the
# router's usual schedule, since this build does not print its own. On the
# partition it took 27 minutes at
# four threads, so only one such pass is run. A first pass that leaves
# thousands of markers has routed the whole partition again, and the stage
# stops there. The router's closing check stops the stage (DRT-0206) if the
# last pass leaves a net open.
# The router can stop on a pin without an access point (DRT-1231) on a net
# that the repair did not touch. That net's wires are then destroyed too,
# and the router runs again.
proc route_in_steps {report} {
  detailed_route -output_drc $report -single_step_dr -verbose 1
  drt::step_dr 7 0 3 8 0 8 0.95 3 true
  if {[drt::detailed_route_num_drvs] > 2000} {
    error "eco.tcl: [drt::detailed_route_num_drvs] markers after the first pass"
  }
  if {[drt::detailed_route_num_drvs] > 0} {
    drt::step_dr 7 0 8 8 32 16 0.95 0 false
  }
  drt::step_end
}

file delete -force $dir/eco_drc.rpt
set attempts 0
while 1 {
  utl::teeStringBegin
  set failed [catch {route_in_steps $dir/eco_drc.rpt} message]
  set log [utl::teeStringEnd]
  if {!$failed} break
  set stuck {}
  foreach line [regexp -all -inline -line {^.*DRT-1231.*$} $log] {
    foreach word [regexp -all -inline {[^\s,;:'"()]+} $line] {
      set net [$block findNet $word]
      if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name term_name]} {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [$inst findITerm $term_name] ne "NULL"} {
          set net [[$inst findITerm $term_name] getNet]
        }
      }
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $changed [$net getName]]} {
        dict set stuck [$net getName] $net
      }
    }
  }
  if {[dict size $stuck] == 0 || [incr attempts] > 3} {
    error "eco.tcl: detailed route failed: $message"
  }
  foreach net [dict values $stuck] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set changed [$net getName] $net
  }
  puts "eco.tcl: DRT-1231 on [dict size $stuck] untouched nets, rerouted too: [dict keys $stuck]"
}
write_db $dir/eco.odb
record nets_rerouted [dict size $changed]

# ROUTE CHECK
# The stepped router may end without its report, and the router's own
# checker then writes one.
if {![file exists $dir/eco_drc.rpt]} {
  puts "eco.tcl: no marker report from the router, checking the routed database"
  drt::check_drc -output_file $dir/eco_drc.rpt
}
set report [open $dir/eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
set report [open $dir/route_drc.rpt]
set markers_before [regexp -all -line {^\s*violation type:} [read $report]]
close $report
record markers_before $markers_before
record markers_after $markers

set moved 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  if {$before_wire([$net getName]) ne [wire_shape $net]} {
    incr moved
  }
}
record other_nets_rewired $moved

# PARASITICS AFTER
# The database is written, so the extraction may now rewrite its wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $dir/eco_after.spef
foreach corner {SS FF} {
  read_spef -corner $corner $dir/eco_after.spef
}
foreach corner {SS FF} {
  lassign [electrical $corner] count slew pin
  record electrical_misses_after_$corner $count
  record worst_slew_after_$corner "$slew $pin"
  lassign [timing $corner] setup hold
  record setup_after_$corner $setup
  record hold_after_$corner $hold
}
if {$test_controls ne {}} {
  unset_case_analysis $test_controls
  lassign [electrical SS] count slew pin
  record electrical_misses_after_test_free_SS $count
  set_case_analysis 0 $test_controls
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

set output [open $dir/eco.rpt w]
foreach {name value} $figures {
  puts $output "$name $value"
}
close $output

if {$markers > 0} {
  error "eco.tcl: the router left $markers markers in $dir/eco_drc.rpt"
}
