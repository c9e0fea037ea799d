source flow/common.tcl
source flow/zircon_redm/timing.tcl
set dir [top_dir]
read_db $dir/eco2.odb
read_top_corners {SS FF}
suppress_message STA 1062
set ::clock_tree_built 1
read_constraints flow/zircon_redm.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FILL
# Each gap takes fill of its neighbours' flavour, so all three are offered.
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
# global_connect leaves instances kept from repairs alone, so the back-row
# ingress drivers that the placement stage added lose their do-not-touch
# mark while their supply pins are tied.
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose} {
  error "final.tcl: $loose supply pins on no net after global_connect"
}
puts "final.tcl: supply pins tied, [llength $kept] instances kept from repairs among them"
check_placement

# NET NAMES
# A Verilog module keeps nets and instances in one name space, and the tree
# stage names some of its buffers after the nets that they drive, so those
# nets get a suffix.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "final.tcl: $renamed nets renamed apart from instances"

# VIEWS
# The database and the DEF are written ahead of the extraction, which drops
# the router's patches.
write_db $dir/final.odb
write_def $dir/final.def
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_L {*}$fill_cells] $dir/final.v

# PARASITICS
# One rule set serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $dir/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $dir/final.spef
}

# SUPPLY FEED POINTS
# Every feed point that the grid stage wrote for the drop analysis must lie
# on an M9 wire of its own net in the routed layout.
set m9 [[ord::get_db_tech] findLayer M9]
set input [open $dir/power_sources.toml]
set text [read $input]
close $input
set points 0
foreach net_name {VDD VSS} {
  if {![regexp "sources\\.$net_name = (\[^\n\]*)" $text -> list]} {
    error "final.tcl: no sources for $net_name in $dir/power_sources.toml"
  }
  set boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m9} {
        lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  foreach {-> layer x y} [regexp -all -inline {\["(M[0-9])", ([-0-9.]+), ([-0-9.]+)\]} $list] {
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set found 0
    foreach box $boxes {
      lassign $box x_min y_min x_max y_max
      if {$layer eq "M9" && $x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
        set found 1
        break
      }
    }
    if {!$found} {
      error "final.tcl: $net_name feed point ($layer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]) lies on no M9 wire of $net_name"
    }
    incr points
  }
}
if {$points == 0} {
  error "final.tcl: no feed points read"
}
puts "final.tcl: $points feed points, each on an M9 wire of its net"

# REPORTS
# This timer takes the corner of a report as a scene.
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
foreach corner {SS FF} {
  puts "corner $corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only
}
report_checks -path_delay max -scenes SS -group_path_count 10 -format end
report_checks -path_delay max -scenes SS -fields {slew cap fanout}
report_checks -path_delay min -scenes FF -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
