source flow/common.tcl
read_db build/zircon_redm/scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARTITIONS
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "redm_stream"} {
    regexp {([0-9]+)$} [$inst getName] -> stream
    lappend partitions [list $stream $inst]
  }
}
if {[llength $partitions] != 8} {
  error "floorplan.tcl: [llength $partitions] partitions, expected 8"
}
set partition_master [[lindex $partitions 0 1] getMaster]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]

# OUTLINE
# Four columns of two partitions with a 12 um channel on every side: west,
# three between the columns and east, and south, middle and north. The control
# cluster fits in the west ends of the south and middle channels.
set channel 12.0
set die_width [expr {4 * $partition_width + 5 * $channel}]
set die_height [expr {2 * $partition_height + 3 * $channel}]
# The die snaps down to the grid that the sites and the M4 tracks share
# (0.432 um across, 2.16 um up), so that the east and north channels stay
# within 12 um: 11.616 and 10.560 um. Rounding up made them 12.048 and
# 12.720 um.
set die_width [expr {0.432 * floor($die_width / 0.432)}]
set die_height [expr {2.16 * floor($die_height / 2.16)}]
set margin 1.08
puts [format "floorplan.tcl: partition %.3f x %.3f um, die %.3f x %.3f um" \
  $partition_width $partition_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Column c holds stream 2c in the south row and stream 2c+1 in the north row,
# all in R0, so that both ingress ports of a column lie under it.
foreach entry $partitions {
  lassign $entry stream inst
  set column [expr {$stream / 2}]
  set x [expr {$channel + $column * ($partition_width + $channel)}]
  set y [expr {$channel + ($stream % 2) * ($partition_height + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}

# ROWS AND TAPS
set halo 1.0
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

# PINS
# South edge on M5, west to east: ingress 0 to 7, each pair under its column,
# then the egress. West edge on M4, south to north: control port, clocks and
# resets, TAP, scan. Every bus is bit-ascending along the edge, in the order
# of the integration notes, section Pin order.
proc bus_bits {block base} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      lappend bits [list 0 $name]
    } elseif {[string match "$base\\\[*\\\]" $name]} {
      regexp {\[([0-9]+)\]$} $name -> bit
      lappend bits [list $bit $name]
    }
  }
  if {![llength $bits]} {
    error "floorplan.tcl: no port $base"
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# Each pin's centre stands on a routing track of its layer: the first pin of
# a group snaps up to the next track, and the pitches are whole multiples of
# the track pitch. Off the tracks, the detailed router reported 1,001 ports
# with no pin on the routing grid (DRT-0421).
proc track_grid {layer_name axis} {
  global block
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "floorplan.tcl: no track grid on $layer_name"
  }
  if {$axis eq "x"} {
    return [$grid getGridPatternX 0]
  }
  return [$grid getGridPatternY 0]
}
proc snap_up {layer_name axis coordinate} {
  global dbu
  lassign [track_grid $layer_name $axis] origin count step
  set position [expr {round($coordinate * $dbu)}]
  set steps [expr {int(ceil(double($position - $origin) / $step))}]
  return [expr {($origin + $steps * $step) / double($dbu)}]
}
proc check_pitch {layer_name axis pitch} {
  global dbu
  lassign [track_grid $layer_name $axis] origin count step
  if {round($pitch * $dbu) % $step} {
    error "floorplan.tcl: pin pitch $pitch um is off the $layer_name track pitch"
  }
}

# A south pin is an M5 wire of the layer's own width. At 0.032 um it lay
# outside M5's width table, and each via that the router dropped onto its end
# made a bent shape: the route of the release rebuild left 1,818 Rect Only
# markers, every one of them on a die pin within 0.41 um of the edge.
proc place_south {names start pitch {keep_out {}}} {
  check_pitch M5 x $pitch
  set x [snap_up M5 x $start]
  foreach name $names {
    while {[blocked $x $keep_out]} {
      set x [expr {$x + $pitch}]
    }
    place_pin -pin_name $name -layer M5 -location [list $x 0.192] -pin_size {0.024 0.384}
    set x [expr {$x + $pitch}]
  }
  return $x
}

proc blocked {x spans} {
  foreach span $spans {
    lassign $span west east
    if {$x >= $west && $x <= $east} {
      return 1
    }
  }
  return 0
}

proc place_west {names start pitch} {
  check_pitch M4 y $pitch
  set y [snap_up M4 y $start]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list 0.192 $y] -pin_size {0.384 0.024}
    set y [expr {$y + $pitch}]
  }
  return $y
}

# Ingress 0 to 7 run west to east, so a column's two streams share the span
# of partition pins that each of them feeds: the front stream takes its west
# half and the back stream its east half, 0.192 um apart, in the order of the
# partition's pins. A front-row bit then steps at most 27 um east in the
# south channel and a back-row bit at most 27 um west in the middle channel,
# after crossing the front partition straight on M7.
set partition_insts [dict create]
foreach entry $partitions {
  lassign $entry stream inst
  dict set partition_insts $stream $inst
}
# M7 KEEP-OUTS OVER THE FRONT ROW
# A back-row bit crosses the front partition on the M7 track of its die pin,
# and the supply straps of the partition grid (the power grid stage) leave no
# M7 track for about 2.4 um round each pair. Back-row pins skip those spans.
# The grid stage puts each strap's centre line at its offset: a VDD and VSS
# pair every 10.8 um in line with the pair that straddles the bars' middle,
# and one strap of each net 1.6 um to either side. The placement stage checks
# the pins against the grid's own shapes.
set bar_middles {}
foreach term [$partition_master getMTerms] {
  if {[$term getName] ni {VDD VSS}} continue
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      lappend bar_middles [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set bar_middles [lsort -unique -integer $bar_middles]
if {[llength $bar_middles] != 1} {
  error "floorplan.tcl: the supply bars of the partition have [llength $bar_middles] middles"
}
set bar_centre [expr {[lindex $bar_middles 0] / double($dbu)}]
set strap_half 0.272
set strap_step 0.64
set strap_pitch 10.8
set strap_clearance 0.6
set strap_spans {}
set first_pair [expr {fmod($bar_centre - $strap_step / 2, $strap_pitch)}]
for {set pair $first_pair} {$pair < $partition_width} {set pair [expr {$pair + $strap_pitch}]} {
  lappend strap_spans [list [expr {$pair - $strap_half}] [expr {$pair + $strap_step + $strap_half}]]
}
foreach side {-1.6 1.6} {
  set middle [expr {$bar_centre + $side}]
  lappend strap_spans [list [expr {$middle - $strap_half}] [expr {$middle + $strap_half}]]
}

set pin_pitch 0.192
set ingress_end 0
foreach column {0 1 2 3} {
  set even [expr {2 * $column}]
  set inst [dict get $partition_insts $even]
  lassign [$inst getLocation] origin_x origin_y
  set first ""
  foreach stream [list $even [expr {$even + 1}]] {
    set ingress {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![string match "ing${stream}_*" $name]} continue
      set pin_name [string map [list ing${stream}_ ing_] $name]
      set mterm [[$inst getMaster] findMTerm $pin_name]
      if {$mterm eq "NULL"} {
        error "floorplan.tcl: partition has no pin $pin_name"
      }
      set box [$mterm getBBox]
      lappend ingress [list [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2}] $name]
    }
    set ingress [lsort -integer -index 0 $ingress]
    set keep_out {}
    if {$first eq ""} {
      set first [expr {[lindex $ingress 0 0] / double($dbu)}]
      set x $first
    } else {
      set origin [expr {$origin_x / double($dbu)}]
      foreach span $strap_spans {
        lassign $span west east
        lappend keep_out [list [expr {$origin + $west - $strap_clearance}] \
          [expr {$origin + $east + $strap_clearance}]]
      }
    }
    set x [place_south [lmap entry $ingress {lindex $entry 1}] $x $pin_pitch $keep_out]
  }
  set ingress_end $x
}

# The egress spreads over the rest of the south edge at the widest pitch of
# whole M5 tracks that fits, so that its output register can stand over its
# pins in the south channel.
set egress {}
foreach base {egr_tdata egr_tuser egr_tlast egr_tvalid egr_tready} {
  lappend egress {*}[bus_bits $block $base]
}
set egress_start [expr {$ingress_end + 1.0}]
set egress_room [expr {$die_width - $margin - 1.0 - $egress_start}]
lassign [track_grid M5 x] origin count m5_step
set m5_pitch [expr {$m5_step / double($dbu)}]
set egress_pitch [expr {$m5_pitch * floor($egress_room / [llength $egress] / $m5_pitch)}]
if {$egress_pitch < 3 * $m5_pitch} {
  error "floorplan.tcl: the egress has $egress_room um of south edge for [llength $egress] pins"
}
set x [place_south $egress $egress_start $egress_pitch]
if {$x > $die_width - $margin} {
  error "floorplan.tcl: south pins run to $x um on a die of $die_width um"
}
puts [format "floorplan.tcl: egress from %.3f um at %.3f um" $egress_start $egress_pitch]

set west_pitch 0.384
set control {}
foreach base {csr_awaddr csr_awvalid csr_awready csr_wdata csr_wstrb csr_wvalid csr_wready
              csr_bresp csr_bvalid csr_bready csr_araddr csr_arvalid csr_arready
              csr_rdata csr_rresp csr_rvalid csr_rready
              clk ctl_clk rst_n ctl_rst_n
              tck tms tdi tdo trst_n
              scan_en test_mode scan_in scan_out} {
  lappend control {*}[bus_bits $block $base]
}
set y [place_west $control [expr {$channel + 2.0}] $west_pitch]
if {$y > $die_height - $margin} {
  error "floorplan.tcl: west pins run to $y um on a die of $die_height um"
}

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] ne "NONE"} {
    incr placed
  }
}
if {$placed != [llength [$block getBTerms]]} {
  error "floorplan.tcl: $placed of [llength [$block getBTerms]] ports placed"
}

# PIN ORDER FILE
# Edge, pin, layer and the offset of its centre along the edge, read back
# from the placed pins, south edge first.
set edges {S {} W {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box yMin] == 0} {
    set offset [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    dict lappend edges S [list $offset [$bterm getName] $layer]
  } else {
    set offset [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict lappend edges W [list $offset [$bterm getName] $layer]
  }
}
set order_file [open build/zircon_redm/zircon_redm.pinorder w]
foreach edge {S W} {
  foreach entry [lsort -real -index 0 [dict get $edges $edge]] {
    lassign $entry offset name layer
    puts $order_file [format "%s %s %s %.3f" $edge $name $layer $offset]
  }
}
close $order_file

# ROUTING LAYERS
set_routing_layers -signal M2-M7 -clock M4-M7

write_db build/zircon_redm/floorplan.odb
