set level $::env(LEVEL)
read_db build/$level/synth.odb
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN TWINS
# DFFHQN maps to SDFH and DFFLQN to SDFL at the same drive and flavour. The
# asynchronous-reset flops of the reset synchronizers and of the partitions'
# reset stages have no twin and stay out.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan.tcl: no scan_en net in [$block getName]"
}
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $name -> edge drive flavour]} {
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "scan.tcl: no scan twin for $name"
  }

  set instance_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $instance_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable

  # Each flop feeds its own SI until the chains are stitched after placement,
  # which loads every QN with one SI pin as the chain will. A chain's head flop
  # in the channel already shifts from its scan_in port through D, so its SI
  # joins D and the stitch leaves it in place.
  if {[string match *.u_scan_head.* $instance_name]} {
    [$scan_flop findITerm SI] connect [dict get $nets D]
  } else {
    [$scan_flop findITerm SI] connect [dict get $nets QN]
  }
  incr swapped
}
puts "scan.tcl: $swapped flops replaced by their scan twins"

# LEFTOVERS
set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFF} $name] && ![regexp {^DFFASRHQN} $name]} {
    lappend plain "[$inst getName] ($name)"
  }
}
if {[llength $plain]} {
  error "scan.tcl: flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}

write_db build/$level/scan.odb
