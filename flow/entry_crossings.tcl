# Shift timing of the 32 crossings where a scan chain enters its partition:
# from the head flop to the entry lockup latch, and from the latch through the
# partition's scan_in pin to its first scan flop, on the flat hierarchy of the
# final netlists with their extracted parasitics, at one corner in the shift
# mode (plan, section Lockup latches). Each crossing must be driven by a
# lockup latch, and every hold slack must be met.
#   ENTRY_CORNER=SS|FF sta -no_splash -exit flow/entry_crossings.tcl
# ENTRY_TOP_NETLIST, ENTRY_STREAM_NETLIST, ENTRY_TOP_SPEF, ENTRY_STREAM_SPEF
# and ENTRY_MODE name other inputs than the final ones and the shift mode.
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

proc give_up {message} {
  puts "entry_crossings.tcl: $message"
  puts "FAIL entry_crossings"
  exit 1
}

set corner [setting ENTRY_CORNER SS]
if {$corner ni {SS FF}} {
  give_up "corner $corner, expected SS or FF"
}
set mode [setting ENTRY_MODE shift]
set top_netlist [setting ENTRY_TOP_NETLIST build/zircon_redm/final.v]
set stream_netlist [setting ENTRY_STREAM_NETLIST build/redm_stream/final.v]
set top_spef [setting ENTRY_TOP_SPEF build/zircon_redm/final.spef]
set stream_spef [setting ENTRY_STREAM_SPEF build/redm_stream/final.spef]
set sdc flow/zircon_redm.sdc
set platform_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7

foreach file [list $top_netlist $stream_netlist $top_spef $stream_spef $sdc] {
  if {![file isfile $file]} {
    give_up "missing $file"
  }
}

# LIBRARIES AND NETLISTS, as in the flat timing run (flow/flat_sta.tcl).
suppress_msg 1212
foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
  foreach flavour {LVT RVT SLVT} {
    set found [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.lib*]
    if {[llength $found] != 1} {
      give_up "[llength $found] libraries for $group $flavour at $corner in $platform_dir"
    }
    read_liberty {*}$found
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
read_liberty $platform_dir/lib/NLDM/fakeram7_128x64.lib
read_verilog $stream_netlist
read_verilog $top_netlist
link_design zircon_redm

set partitions [lsort [lmap cell [get_cells -filter "ref_name == redm_stream" *] {get_full_name $cell}]]
if {[llength $partitions] != 8} {
  give_up "[llength $partitions] instances of redm_stream, expected 8"
}
read_spef $top_spef
foreach partition $partitions {
  read_spef -path $partition $stream_spef
}
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
if {$failed} {
  give_up "$sdc: $message"
}
if {[regexp {Warning[^\n]*not found[^\n]*} $log warning]} {
  give_up "$sdc: $warning"
}
set_propagated_clock [all_clocks]

# The slack of the worst path of one kind through the given pins; a crossing
# without a timed path stops the run.
proc worst {kind args} {
  set ends [find_timing_paths -path_delay $kind {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    give_up "no $kind path $args"
  }
  set end [lindex $ends 0]
  list [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]]
}

# CROSSINGS
puts [format "%-22s %-18s %10s %10s %10s %10s  %s" crossing latch head_hold latch_hold head_setup latch_setup \
  first_flop]
set misses {}
set count 0
set worst_hold 1e9
foreach partition $partitions {
  for {set bit 0} {$bit < 4} {incr bit} {
    set name "$partition/scan_in\[$bit\]"
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {![llength $pin]} {
      give_up "no pin $name"
    }
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set latch {}
    foreach driver $drivers {
      set cell [get_cells -of_objects $driver]
      if {[string match DLL* [get_property $cell ref_name]]} {
        set latch $cell
      }
    }
    if {![llength $latch]} {
      set names [lmap driver $drivers {get_full_name $driver}]
      lappend misses "$name is driven by $names, not by a lockup latch"
      continue
    }
    set latch_name [get_full_name $latch]
    set d [get_pins $latch_name/D]
    lassign [worst min -to $d] head_hold
    lassign [worst max -to $d] head_setup
    lassign [worst min -through $pin] latch_hold first
    lassign [worst max -through $pin] latch_setup
    puts [format "%-22s %-18s %10.2f %10.2f %10.2f %10.2f  %s" $name $latch_name $head_hold $latch_hold \
      $head_setup $latch_setup $first]
    set worst_hold [expr {min($worst_hold, $head_hold, $latch_hold)}]
    foreach {label slack} [list "hold to the latch" $head_hold "hold from the latch" $latch_hold] {
      if {$slack < 0} {
        lappend misses "$name: $label [format %.2f $slack] ps"
      }
    }
    incr count
  }
}
puts "entry_crossings.tcl: $count crossings with a lockup latch at $corner in $mode, worst hold [format %.2f $worst_hold] ps"
if {[llength $misses]} {
  foreach miss $misses {
    puts "entry_crossings.tcl: $miss"
  }
  puts "FAIL entry_crossings $corner"
  exit 1
}
if {$count != 32} {
  give_up "$count crossings, expected 32"
}
puts "PASS entry_crossings $corner"
