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

# PARTITION SUPPLY BARS
# The partition's M7 straps are placed from the middle of its M6 bars, which
# is where sign-off draws the partition's current.
set partition_master [[ord::get_db] findMaster redm_stream]
set middles {}
foreach term [$partition_master getMTerms] {
  if {[$term getName] ni {VDD VSS}} {
    continue
  }
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M6"} {
        error "pdn.tcl: redm_stream has a [$term getName] pin shape off M6"
      }
      lappend middles [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set middles [lsort -unique -integer $middles]
if {[llength $middles] != 1} {
  error "pdn.tcl: the supply bars of redm_stream have [llength $middles] different middles"
}
set centre [expr {[lindex $middles 0] / double($dbu)}]
puts "pdn.tcl: partition supply bars centred at $centre um"

# CORE GRID
# Channel rows take their supply through via stacks from M5 stripes, and
# these from M6 stripes, both at 5.4 um, which the clock drivers under the
# partition pins need. M7 runs in the channels only. M8 and M9 cover the
# whole die near their density limit, because they carry each partition's
# current sideways to the bumps.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set m9_width 1.48
set m9_spacing 1.02
set m9_pitch 5.0
set first_column [lindex [lsort -real [lmap bump $bumps {lindex $bump 1}]] 0]
# The offset runs from the core edge to the centre of the first strap, and
# each bump column lies midway between a VDD and a VSS strap.
set first_strap [expr {$first_column - ($m9_spacing + $m9_width) / 2}]
set m9_offset [expr {fmod($first_strap - $core_left, $m9_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.96 -spacing 1.04 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
  -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 and V8 arrays stand closer than the deck allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
# Sign-off draws a partition's current at the middle of each of its M6 bars,
# so one VDD and VSS pair of M7 straps straddles the partition's centre line,
# and a VDD strap 1.6 um west and a VSS strap 1.6 um east of it add to that
# pair. The regular pairs elsewhere leave 86% of the M7 tracks free.
set m7_width 0.544
set m7_spacing 0.096
set m7_pitch 10.8
set m7_offset [expr {fmod($centre - ($m7_width + $m7_spacing) / 2, $m7_pitch)}]

define_pdn_grid -name partition -voltage_domains CORE -macro -halo {1 1 1 1} -cells redm_stream
add_pdn_stripe -grid partition -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset $m7_offset -starts_with POWER
add_pdn_stripe -grid partition -layer M7 -width $m7_width -pitch $m7_pitch -number_of_straps 1 \
  -offset [expr {$centre - 1.6}] -nets VDD
add_pdn_stripe -grid partition -layer M7 -width $m7_width -pitch $m7_pitch -number_of_straps 1 \
  -offset [expr {$centre + 1.6}] -nets VSS
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8}

pdngen

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

# Every bump must sit over M9 straps of its own net. The part of each such
# strap that lies under the 16 um pad is tiled with 1.6 um feed points.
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
set point [expr {round(1.6 * $dbu)}]
set reach [expr {round(8.0 * $dbu) - $point / 2}]
set sources {VDD {} VSS {}}
foreach bump $bumps {
  lassign $bump net_name x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set found 0
  foreach strap [dict get $straps $net_name] {
    lassign $strap x_min y_min x_max y_max
    set strap_middle [expr {($x_min + $x_max) / 2}]
    if {abs($strap_middle - $x) > $reach || $y - $reach < $y_min || $y + $reach > $y_max} {
      continue
    }
    for {set step [expr {-$reach}]} {$step <= $reach} {incr step $point} {
      dict lappend sources $net_name [format {["M9", %.3f, %.3f]} [expr {$strap_middle / double($dbu)}] [expr {($y + $step) / double($dbu)}]]
    }
    incr found
  }
  if {!$found} {
    error "pdn.tcl: $net_name bump at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) has no $net_name strap under its pad"
  }
}
puts "pdn.tcl: [llength $bumps] bumps, each over M9 straps of its net"

# Feed points for the drop analysis
set sources_file [open build/zircon_redm/power_sources.toml w]
puts $sources_file "\[power\]"
foreach net_name {VDD VSS} {
  puts $sources_file "sources.$net_name = \[[join [dict get $sources $net_name] {, }]\]"
}
close $sources_file

write_db build/zircon_redm/pdn.odb
