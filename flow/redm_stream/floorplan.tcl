source flow/common.tcl
read_db build/redm_stream/scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The core holds the routed partition at 54%: cells, taps and SRAMs. In the
# rebuild the cells grew from 3,993.6 um2 here to 4,512.7 um2 routed, nearly
# all of it in the clock tree and hold repair, and the taps took 108.1 um2,
# so the synthesized cell area is scaled by 4,620.8 / 3,993.6.
set target_utilization 0.54
set routed_growth 1.157
set aspect_ratio 1.3 ;# 170 by 130 um in the floorplan plan
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area * $routed_growth + $macro_area) / $target_utilization}]

# The core width is a multiple of 0.432 um (8 sites, 9 M5 tracks) and the
# height a multiple of 2.16 um (8 rows, 45 M4 tracks).
set core_width [expr {0.432 * round(sqrt($core_area * $aspect_ratio) / 0.432)}]
set core_height [expr {2.16 * round($core_area / $core_width / 2.16)}]
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan.tcl: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# GRID SRAMS
# Four fakeram_256x128 stand upright at the north-west as two facing pairs.
# The pins are on the west edge in R0, so each pair is MY then R0 with their
# pins across a 10 um channel, and the pairs stand back to back.
set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set halo 2.0
set pin_channel 10.0
set back_gap [expr {2 * $halo}]

set grid_banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend grid_banks [$inst getName]
  }
}
set grid_banks [lsort -dictionary $grid_banks]
if {[llength $grid_banks] != 4} {
  error "floorplan.tcl: [llength $grid_banks] grid SRAMs, expected 4"
}
set grid_width 16.72
set grid_height 84.0
# place_macro puts the origin on the 0.048 um M4 track grid, so round down
# to stay inside the core.
set x $core_left
set y [expr {0.048 * floor(($core_top - $grid_height) / 0.048)}]
foreach {west east} $grid_banks {
  place_macro -macro_name $west -location [list $x $y] -orientation MY
  set x [expr {$x + $grid_width + $pin_channel}]
  place_macro -macro_name $east -location [list $x $y] -orientation R0
  set x [expr {$x + $grid_width + $back_gap}]
}

# QUEUE SRAMS
# Eight fakeram7_128x64 form two facing columns of four at the north-east,
# banks 0 to 3 in the west column (MY) and 4 to 7 in the east column (R0),
# each bottom to top.
set queue_banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    lappend queue_banks [$inst getName]
  }
}
set queue_banks [lsort -dictionary $queue_banks]
if {[llength $queue_banks] != 8} {
  error "floorplan.tcl: [llength $queue_banks] queue SRAMs, expected 8"
}
# Each bank's lowest output pin lies 0.048 um above its south edge, so
# abutted banks put that pin's wire beside the wide M4 obstruction of the bank
# below, which the router left as one spacing marker a joint. Six M4 tracks
# between the banks clear it.
set queue_width 16.72
set queue_height 21.6
set queue_gap 0.288
set east_column [expr {$core_right - $queue_width}]
set west_column [expr {$east_column - $pin_channel - $queue_width}]
set column_bottom [expr {0.048 * floor(($core_top - 4 * $queue_height - 3 * $queue_gap) / 0.048)}]
foreach bank $queue_banks index {0 1 2 3 4 5 6 7} {
  set y [expr {$column_bottom + ($index % 4) * ($queue_height + $queue_gap)}]
  if {$index < 4} {
    place_macro -macro_name $bank -location [list $west_column $y] -orientation MY
  } else {
    place_macro -macro_name $bank -location [list $east_column $y] -orientation R0
  }
}

# ROWS AND TAPS
# The halo is kept by cutting the rows around each SRAM. A halo box on the
# instances as well made the global placer diverge (GPL-0305).
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

# PINS
# Every pin is on the south edge on M5, west to east: ingress, then clock and
# reset at the middle, then the queue output, then sequencer, Gold, BIST and
# test ports. Each bus is bit-ascending from west to east.
proc bus_bits {block base} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      lappend bits [list 0 $name]
    } elseif {[regexp "^[string map {[ \\[ ] \\]} $base]\\\[(\[0-9\]+)\\\]\$" $name -> bit]} {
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

# Each pin is an M5 wire of the layer's own width on an M5 track. A wider
# pin is outside M5's width table, takes the wide-metal spacing and bends
# where a router via meets it, which left M5 spacing and Rect Only markers at
# its inner end. The pin runs to 0.48 um so that the partition's own via
# from M6 at y = 0.4 um lands on it.
proc place_pin_row {names start pitch} {
  set x $start
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x 0.24] -pin_size {0.024 0.48}
    set x [expr {$x + $pitch}]
  }
  return $x
}

set pin_pitch 0.384
set ingress {}
foreach base {ing_tdata ing_tvalid ing_tlast ing_tuser ing_tready} {
  lappend ingress {*}[bus_bits $block $base]
}
set middle [expr {$die_width / 2}]
set track [expr {0.012 + 0.048 * round(($middle - 0.012) / 0.048)}]
place_pin_row $ingress [expr {$track - 2 * $pin_pitch - [llength $ingress] * $pin_pitch}] $pin_pitch
place_pin_row {clk rst_n} [expr {$track - 2 * $pin_pitch}] $pin_pitch

set queue_output {}
foreach base {out_pop out_data out_written} {
  lappend queue_output {*}[bus_bits $block $base]
}
set x [place_pin_row $queue_output [expr {$track + $pin_pitch}] $pin_pitch]

set others {}
foreach base {seq_list_valid seq_list_data seq_start seq_symbol seq_dmrs seq_drop
              seq_head_valid seq_head_tag seq_rx_valid seq_rx_tag seq_done seq_err_short seq_err_long
              gold_valid gold_bits gold_credit
              bist_start bist_busy bist_done bist_fail
              scan_en test_mode scan_in scan_out} {
  lappend others {*}[bus_bits $block $base]
}
set x [place_pin_row $others [expr {$x + $pin_pitch}] $pin_pitch]
if {$x > $die_width - $margin} {
  error "floorplan.tcl: south pins run to $x um on a die of $die_width um"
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

# ROUTING LAYERS
set_routing_layers -signal M2-M6 -clock M4-M6

write_db build/redm_stream/floorplan.odb
