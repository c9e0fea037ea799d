source flow/common.tcl
read_db $::env(CHECK_DB)
read_corner_libs SS
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# read_constraints stops on a name that matches nothing.
if {[catch {read_constraints $::env(CHECK_SDC)} message]} {
  lappend failures $message
}
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -loops
set report [utl::teeStringEnd]
if {[regexp {(?i)warning[^\n]*} $report found]} {
  lappend failures "check_setup: $found"
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name $box]
}
if {![llength $macros]} {
  lappend failures "no macro in [$block getName]"
}

# SUPPLIES
# Every supply pin of every instance is on its net, and both grids reach them.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 5} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 5} {
  lappend failures "[expr {$unconnected - 5}] more unconnected supply pins"
}
# Cells from global placement are not on their rows yet, so there the grid
# check covers the fixed instances only.
set grid_options {}
if {[info exists ::env(CHECK_GLOBAL)] && $::env(CHECK_GLOBAL)} {
  set grid_options -floorplanning
}
foreach net {VDD VSS} {
  utl::teeStringBegin
  set status [catch {check_power_grid -net $net {*}$grid_options} message]
  set report [utl::teeStringEnd]
  if {$status} {
    lappend failures "check_power_grid $net: $message"
  } elseif {[regexp {\[(WARNING|ERROR) PSM-[0-9]+\][^\n]*} $report found]} {
    lappend failures "check_power_grid $net: $found"
  }
}

# VERDICT
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "PASS [$block getName] in $::env(CHECK_DB): constraints, [llength $macros] macros and supplies"
