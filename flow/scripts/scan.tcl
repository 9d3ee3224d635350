source [file dirname [info script]]/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# Every flop is replaced by its scan twin of the same drive and flavour, under
# the same name and with the same connections. SDFH has QN only, as DFFHQN
# does, so the functional netlist is unchanged.
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
set unscanned 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} { error "no scan twin for $name" }
    set inst_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
  } elseif {[regexp {^DFFASRHQNx1_} $name]} {
    # The reset synchronisers keep their asynchronous clear, off the chains.
    incr unscanned
  } elseif {[regexp {^(DFF|DLL|DHL|SDFL)} $name]} {
    error "[$inst getName] is a $name, which has no scan twin"
  }
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    [$inst findITerm SE] connect $scan_enable
    lappend flops $inst
  }
}
puts "scan flops: [llength $flops], reset synchroniser flops left out: $unscanned"

# CLOCK DOMAINS
# A flop's domain is the port its clock comes from, through clock gates and
# buffers.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
    if {$iterm eq "NULL"} { return "" }
  }
  return ""
}
set core_flops {}
set ring_flops {}
foreach flop $flops {
  set port [clock_port [$flop findITerm CLK]]
  if {$port eq $scan(core_clock)} {
    lappend core_flops $flop
  } elseif {$port eq $scan(ring_clock)} {
    lappend ring_flops $flop
  } else {
    error "[$flop getName] is clocked from '$port'"
  }
}
puts "core_clk flops: [llength $core_flops], ring_clk flops: [llength $ring_flops]"

# LOCATIONS
# A quick placement gives the locations that the chains follow. The global
# placement stage places the stitched netlist again from scratch.
global_placement -skip_io -density $place(density) -overflow 0.2

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders the flops of one chain: south along the west half of its slab, then
# north along the east half, so both ends lie near the north edge.
proc chain_order {insts} {
  set points [lsort -integer -index 1 [lmap inst $insts {list $inst {*}[centre $inst]}]]
  set half [expr {[llength $points] / 2}]
  set west [lsort -integer -decreasing -index 2 [lrange $points 0 [expr {$half - 1}]]]
  set east [lsort -integer -index 2 [lrange $points $half end]]
  lmap point [concat $west $east] {lindex $point 0}
}

# Splits the flops into slabs of equal count from west to east.
proc slabs {insts count} {
  set points [lsort -integer -index 1 [lmap inst $insts {list $inst {*}[centre $inst]}]]
  set slabs {}
  set total [llength $points]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    lappend slabs [lmap point [lrange $points $first $last] {lindex $point 0}]
  }
  return $slabs
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_[$inst getName]_qn"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_${name}_net"]
    $bterm connect $net
  }
  return $net
}

# STITCHING
# A chain runs from its scan input through this level's flops to its scan
# output. Where the level holds blocks, the netlist already chains them from
# the scan input in name order, and this level's segment follows the last
# block, so that the blocks' scan inputs stay as the RTL wires them. A chain
# never ends on a synchroniser's first stage, whose output must not reach a
# port.
set blocks [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] in $scan(blocks) ? [$inst getName] : [continue]}}]]

# The RTL ties the scan outputs low. A tie cell left with no load goes.
proc drop_if_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] || ![string match TIE* [[[$iterm getInst] getMaster] getName]]} return
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers { odb::dbInst_destroy $inst }
  odb::dbNet_destroy $net
}

proc stitch {chain in_port out_port} {
  if {[string match $::scan(sync_first) [[lindex $chain end] getName]]} {
    set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
  }
  set out_bterm [$::block findBTerm $out_port]
  if {$out_bterm eq "NULL"} { error "no port $out_port" }
  set old_net [$out_bterm getNet]
  if {[llength $::blocks]} {
    # The last block's scan output, which the netlist takes to the port.
    if {$old_net eq "NULL"} { error "$out_port is not driven by the last block" }
    set driver ""
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
    }
    if {$driver ne [lindex $::blocks end]} {
      error "$out_port is driven by '$driver', not by the last block [lindex $::blocks end]"
    }
    set net $old_net
  } else {
    set net [port_net $in_port]
  }
  foreach flop $chain {
    set scan_input [$flop findITerm SI]
    $scan_input connect $net
    set net [output_net $flop]
  }
  $out_bterm disconnect
  $out_bterm connect $net
  if {![llength $::blocks]} {
    drop_if_unloaded $old_net
  }
  return [llength $chain]
}

set index 0
foreach slab [slabs $core_flops $scan(chains)] {
  set length [stitch [chain_order $slab] "scan_in\[$index\]" "scan_out\[$index\]"]
  puts "chain $index: $length flops"
  incr index
}
set length [stitch [chain_order $ring_flops] scan_ring_in scan_ring_out]
puts "ring chain: $length flops"

save_stage
