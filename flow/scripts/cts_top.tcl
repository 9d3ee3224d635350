source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/clocks.tcl

prepare_timing
set_wire_rc -clock -layer M5

set db [ord::get_db]
set block [ord::get_db_block]
set site_width 0.054
set row_height 0.270
proc snap {value pitch} { expr {round($value / $pitch) * $pitch} }
proc um {value} { ord::dbu_to_microns $value }

# Adds a clock buffer at x y (um) on net in_net and returns its output net.
proc add_buffer {name master x y in_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu [snap $x $::site_width]] [ord::microns_to_dbu [snap $y $::row_height]]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $in_net
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  [$inst findITerm Y] connect $out
  return $out
}

# SINKS OF THE PORT
set port_net [$block findNet $cts(clock_port)]
set block_pins {}
set register_pins {}
foreach pin [$port_net getITerms] {
  if {[[$pin getInst] getMaster] eq [$db findMaster $floorplan(block_master)]} {
    lappend block_pins $pin
  } elseif {[$pin isInputSignal] || [$pin getSigType] eq "CLOCK" || [[$pin getMTerm] getSigType] eq "CLOCK"} {
    lappend register_pins $pin
  }
}
puts "block clock pins [llength $block_pins], other sinks [llength $register_pins]"

# H-TREE TO THE BLOCKS
# The blocks stand in one row, so the tree is a binary one along it: a root at
# the centre of the four clock pins, a buffer between each pair and one above
# each pin, all in the band above the blocks.
set pins_x {}
foreach pin $block_pins {
  lassign [$pin getAvgXY] found x y
  lappend pins_x [list [um $x] $pin]
  set pin_y [um $y]
}
set pins_x [lsort -real -index 0 $pins_x]
if {[llength $pins_x] != 4} {
  error "expected four block clock pins, found [llength $pins_x]"
}
set tree_y [expr {$pin_y + $cts(trunk_offset)}]
set x0 [lindex $pins_x 0 0]
set x1 [lindex $pins_x 1 0]
set x2 [lindex $pins_x 2 0]
set x3 [lindex $pins_x 3 0]
set west_x [expr {($x0 + $x1) / 2}]
set east_x [expr {($x2 + $x3) / 2}]
set root_x [expr {($west_x + $east_x) / 2}]

# The port's driver is a small buffer, so an entry buffer stands right at the
# port and drives the wire to the root.
set port_box [[lindex [[$block findBTerm $cts(clock_port)] getBPins] 0] getBBox]
set port_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set entry_y [expr {[um [[$block getCoreArea] yMax]] - 2 * $row_height}]
set entry_net [add_buffer clktrunk_entry $cts(trunk_buffer) $port_x $entry_y $port_net]
set root_net [add_buffer clktrunk_root $cts(trunk_buffer) $root_x $tree_y $entry_net]
set west_net [add_buffer clktrunk_west $cts(trunk_buffer) $west_x $tree_y $root_net]
set east_net [add_buffer clktrunk_east $cts(trunk_buffer) $east_x $tree_y $root_net]
foreach entry $pins_x half [list $west_net $west_net $east_net $east_net] index {0 1 2 3} {
  lassign $entry x pin
  set leaf_net [add_buffer clktrunk_block$index $cts(trunk_buffer) $x $tree_y $half]
  $pin disconnect
  $pin connect $leaf_net
  puts [format "block clock pin %s on %s at %.1f um" [[$pin getInst] getName] [$leaf_net getName] $x]
}

# THE TOP'S OWN REGISTERS
# They hang on a tap beside the root. Buffers added ahead of the tap below
# balance them to the registers inside the blocks.
set top_net [add_buffer clktrunk_tap $cts(trunk_buffer) $root_x [expr {$tree_y + 2 * $row_height}] $root_net]
set chain_driver [$block findInst clktrunk_tap]
foreach pin $register_pins {
  $pin disconnect
  $pin connect $top_net
}

# TREES
set detached [detach_macro_clocks $macros(master) $cts(macro_clock_pin)]
set tree_nets [list [$top_net getName] $cts(ring_clock)]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "tree nets: $tree_nets"
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
  -sink_clustering_enable -sink_clustering_size $cts(cluster_size) \
  -sink_clustering_max_diameter $cts(cluster_diameter)

# SRAM BRANCH
# The spare banks stand in the north strip, about 100 um from the nearest leaf
# of the top's register tree; hung on that leaf, they made it slow enough to
# fail hold on its own registers. They get a branch of their own from the tap
# instead, a buffer beside each clock pin, delayed below to the registers.
set bank_root_net [add_buffer clkbank_root $cts(trunk_buffer) $root_x [expr {$tree_y + 4 * $row_height}] $top_net]
set bank_pins {}
foreach entry $detached {
  lassign $entry inst pin_name net_name
  set pin [$inst findITerm $pin_name]
  lassign [$pin getAvgXY] found px py
  set box [$inst getBBox]
  if {$px - [$box xMin] < [$box xMax] - $px} {
    set bx [expr {[um [$box xMin]] - $cts(macro_buffer_offset)}]
  } else {
    set bx [expr {[um [$box xMax]] + $cts(macro_buffer_offset)}]
  }
  set leaf_net [add_buffer clkbank_[llength $bank_pins] $cts(root_buffer) $bx [um $py] $bank_root_net]
  $pin connect $leaf_net
  lappend bank_pins "[$inst getName]/$pin_name"
  puts "macro [$inst getName] on [$leaf_net getName]"
}

# Puts one more chain buffer ahead of driver; returns the new buffer.
proc add_chain_buffer {driver name master step} {
  set block [ord::get_db_block]
  set in_net [[$driver findITerm A] getNet]
  set link [odb::dbNet_create $block ${name}_net]
  $link setSigType CLOCK
  set extra [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign [$driver getLocation] cx cy
  $extra setLocation [expr {$cx + $step * [ord::microns_to_dbu 0.6]}] $cy
  $extra setPlacementStatus PLACED
  [$driver findITerm A] disconnect
  [$extra findITerm A] connect $in_net
  [$extra findITerm Y] connect $link
  [$driver findITerm A] connect $link
  return $extra
}

# BALANCE
# The blocks' registers sit the block's own insertion delay (from its view)
# below their clock pin. Buffers are added to the tap's chain until the top's
# registers arrive with them.
set ::clock_tree_built 1
prepare_timing
# Setup from the scan enable matters only in shift mode, whose period is ten
# times the functional one and which the shift constraints time.
set_false_path -setup -from [get_ports scan_en]
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set handle [open $::env(BLOCK_LATENCY)]
set block_latency [string trim [read $handle]]
close $handle
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}
set top_clock_pins {}
foreach pin [all_registers -clock $cts(clock_port) -clock_pins] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {$ref ne $floorplan(block_master) && $ref ne $macros(master)} {
    lappend top_clock_pins $pin
  }
}
set block_clock_pins [lmap entry $pins_x {get_pins [[[lindex $entry 1] getInst] getName]/$cts(clock_port)}]
# Adds chain buffers ahead of driver until the pins' mean arrival is within
# half a step of the target's (a script giving the target in ps).
proc balance_branch {label driver prefix pins target_script} {
  set chain 0
  while {[llength $pins] > 0} {
    set target [uplevel #0 $target_script]
    set mean [mean_arrival $pins]
    puts [format "%s %.1f ps, target %.1f ps, chain %d" $label $mean $target $chain]
    if {$target - $mean < $::cts(balance_step) / 2 || $chain >= $::cts(max_chain)} {
      break
    }
    incr chain
    add_chain_buffer $driver $prefix$chain $::cts(chain_buffer) $chain
    estimate_parasitics -placement
  }
}
balance_branch "top registers" $chain_driver clktrunk_chain $top_clock_pins \
  {expr {[mean_arrival $block_clock_pins] + $block_latency}}

# The banks' branch is delayed until their clock pins arrive with the top's
# registers.
set bank_clock_pins {}
foreach pin [all_registers -clock $cts(clock_port) -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq $macros(master)} {
    lappend bank_clock_pins $pin
  }
}
balance_branch "banks" [$block findInst clkbank_root] clkbank_chain $bank_clock_pins \
  {mean_arrival $top_clock_pins}

# REPAIR
repair_clock_nets
upsize_slow_clock_drivers $cts(clock_slew_target)
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_min_period

save_stage
