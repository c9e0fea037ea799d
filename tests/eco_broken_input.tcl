# Broken copies of a routed database, to see the ECO stage fail on them.
read_db $::env(BROKEN_FROM)
set block [ord::get_db_block]
set inst [$block findInst $::env(BROKEN_INST)]
if {$inst eq "NULL"} {
  error "eco_broken_input.tcl: no instance $::env(BROKEN_INST)"
}

switch $::env(BROKEN_KIND) {
  moved {
    # Two sites to the east, as if legalization had pushed a held cell.
    set site [[lindex [$block getRows] 0] getSite]
    lassign [$inst getOrigin] x y
    $inst setOrigin [expr {$x + 2 * [$site getWidth]}] $y
  }
  blocked {
    # M2 and M3 closed over the cell, so that its pins can only be reached
    # through the obstruction.
    set box [$inst getBBox]
    foreach layer {M2 M3} {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  unrouted {
    # The net on the cell's output loses its wires and its guides, so the
    # router has nothing to route it by.
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        $net clearGuides
        puts "eco_broken_input.tcl: [$net getName] unrouted"
      }
    }
  }
  default {
    error "eco_broken_input.tcl: no kind $::env(BROKEN_KIND)"
  }
}
write_db $::env(BROKEN_TO)
