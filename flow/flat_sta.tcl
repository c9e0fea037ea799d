proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

proc give_up {message} {
  puts "flat_sta.tcl: $message"
  puts "FAIL flat_sta"
  exit 1
}

set corner [setting FLAT_CORNER SS]
if {$corner ni {SS FF}} {
  give_up "corner $corner, expected SS or FF"
}
set top_netlist [setting FLAT_TOP_NETLIST build/zircon_redm/final.v]
set stream_netlist [setting FLAT_STREAM_NETLIST build/redm_stream/final.v]
set top_spef [setting FLAT_TOP_SPEF build/zircon_redm/final.spef]
set stream_spef [setting FLAT_STREAM_SPEF build/redm_stream/final.spef]
set sdc flow/zircon_redm.sdc
set platform_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7

set missing {}
foreach file [list $top_netlist $stream_netlist $top_spef $stream_spef $sdc] {
  if {![file isfile $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  give_up "missing [join $missing {, }]"
}

# LIBRARIES
# The three flavours of the synthesis at this corner, in the versions that the
# platform's own lists name. The kit has a second SIMPLE_RVT_FF file of a
# later date, which is left out. Warning 1212 (a timing group on an output
# pin) is the kit's own and is silenced, as in the flow.
suppress_msg 1212
set cell_libs {}
foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
  foreach flavour {LVT RVT SLVT} {
    set found [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.lib*]
    if {[llength $found] != 1} {
      give_up "[llength $found] libraries for $group $flavour at $corner in $platform_dir"
    }
    lappend cell_libs {*}$found
  }
}
foreach lib $cell_libs {
  read_liberty $lib
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
read_liberty $platform_dir/lib/NLDM/fakeram7_128x64.lib

# NETLISTS
read_verilog $stream_netlist
read_verilog $top_netlist
link_design zircon_redm

set partitions [get_cells -filter "ref_name == redm_stream" *]
if {[llength $partitions] != 8} {
  give_up "[llength $partitions] instances of redm_stream, expected 8"
}
# A module missing from the partition's netlist becomes an empty black box.
foreach partition $partitions {
  if {![llength [get_cells -quiet [get_full_name $partition]/*]]} {
    give_up "[get_full_name $partition] is empty in $stream_netlist"
  }
}

# PARASITICS
# One extraction serves both corners, because ASAP7 has a single RC set.
read_spef $top_spef
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $stream_spef
}

# CONSTRAINTS
# The top's constraints see each partition as a macro, so the derate that the
# partition's constraints put on its typical-only SRAMs is repeated here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$failed} {
  give_up "$sdc: $message"
}
# A name that matches nothing drops its constraint, so it stops the run.
if {[regexp {Warning[^\n]*not found[^\n]*} $log warning]} {
  give_up "$sdc: $warning"
}
set_propagated_clock [all_clocks]

# ANNOTATION
# A driver whose net has no load (an unused input bit) has no wire to
# extract, so it is listed but not counted.
proc load_count {name} {
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } elseif {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    return -1
  }
  if {![llength $net]} {
    return -1
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $outputs]}]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation] ||
    ![regexp {Found \d+ partially unannotated drivers} $annotation]} {
  puts $annotation
  give_up "no annotation count in the report"
}
set unannotated {}
set unloaded {}
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  if {[load_count $name] == 0} {
    lappend unloaded $name
  } else {
    lappend unannotated $name
  }
}
puts "[llength $unloaded] unannotated drivers without a load: [lrange $unloaded 0 19]"
puts "[llength $unannotated] unannotated or partly annotated drivers with loads: [lrange $unannotated 0 19]"

# PATHS
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay min -fields {slew cap fanout}

# SUMMARY
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
puts [format "%-30s %12s" "corner $corner, mode func" result]
puts [format "%-30s %12.1f ps" "setup WNS" $setup_wns]
puts [format "%-30s %12.1f ps" "setup TNS" $setup_tns]
puts [format "%-30s %12.1f ps" "hold WNS" $hold_wns]
puts [format "%-30s %12.1f ps" "hold TNS" $hold_tns]
puts [format "%-30s %12d" "unannotated loaded drivers" [llength $unannotated]]

set misses {}
if {$setup_wns < 0} {
  lappend misses "setup"
}
if {$hold_wns < 0} {
  lappend misses "hold"
}
if {[llength $unannotated]} {
  lappend misses "parasitics"
}
if {[llength $misses]} {
  puts "FAIL flat_sta $corner: [join $misses {, }]"
  exit 1
}
puts "PASS flat_sta $corner"
