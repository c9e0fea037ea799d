source flow/common.tcl
read_db build/zircon_redm/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMPS
set bump_file build/zircon_redm/zircon_redm.bumps
set bumps {}
set bump_input [open $bump_file]
while {[gets $bump_input line] >= 0} {
  if {[llength $line] == 3} {
    lappend bumps $line
  }
}
close $bump_input
if {![llength $bumps]} {
  error "pdn.tcl: no bumps in $bump_file"
}

# CORE GRID
# Rails on M1 and M2 in the channels, M5 and M6 stripes as in the partition,
# and M7 straps that run over the partitions to take their M6 supply pins.
# M8 and M9 carry power only. Each M9 pair straddles a bump column, VDD to
# the west and VSS to the east, so that every bump lands on a strap of its
# own net under its 16 um pad.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set strap_width 1.6
set strap_spacing 4.4
set strap_pitch 12.5
set first_column [lindex [lsort -real [lmap bump $bumps {lindex $bump 1}]] 0]
# The offset runs from the core edge to the centre of the first strap.
set first_strap [expr {$first_column - ($strap_spacing + $strap_width) / 2}]
set m9_offset [expr {fmod($first_strap - $core_left, $strap_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing 1.6 -pitch 10.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 and V8 arrays stand closer than the deck allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
# The partitions bring VDD and VSS out as M6 bars across their width, which
# the M7 straps above take by vias.
define_pdn_grid -name partition -voltage_domains CORE -macro -halo {1 1 1 1} -cells redm_stream
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

pdngen

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

# Every bump must sit over an M9 strap of its own net.
set m9 [[ord::get_db_tech] findLayer M9]
set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m9} {
        dict lappend straps $net_name [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}
set pad_half [expr {8.0 * $dbu}]
set sources {VDD {} VSS {}}
foreach bump $bumps {
  lassign $bump net_name x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set found 0
  foreach strap [dict get $straps $net_name] {
    lassign $strap x_min y_min x_max y_max
    if {$x_max > $x - $pad_half && $x_min < $x + $pad_half && $y_min <= $y && $y <= $y_max} {
      set centre [expr {($x_min + $x_max) / 2.0 / $dbu}]
      foreach step {-6 0 6} {
        dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $centre [expr {$y / double($dbu) + $step}]]
      }
      set found 1
      break
    }
  }
  if {!$found} {
    error "pdn.tcl: $net_name bump at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) has no $net_name strap under its pad"
  }
}
puts "pdn.tcl: [llength $bumps] bumps, each over an M9 strap of its net"

# Feed points for the drop analysis, three on the strap under each pad.
set sources_file [open build/zircon_redm/power_sources.toml w]
puts $sources_file "\[power\]"
foreach net_name {VDD VSS} {
  puts $sources_file "sources.$net_name = \[[join [dict get $sources $net_name] {, }]\]"
}
close $sources_file

write_db build/zircon_redm/pdn.odb
