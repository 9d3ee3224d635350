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

# The trunk carries a repeater every cts(trunk_step) um or less, placed
# evenly along each segment, so that the four branches stay alike after
# routing. Left to repair, the trunk of run top-eco got repeaters on one half
# only: slice clock pins from 317 to 365 ps, 188 ps of slew at the east node.
# Returns the net at the end of a run of buffers from (x0,y0) to (x1,y1), the
# last of them named name, along an L path (vertical first).
proc add_trunk_run {name x0 y0 x1 y1 in_net} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $::cts(trunk_step))))}]
  set net $in_net
  for {set i 1} {$i <= $count} {incr i} {
    set d [expr {$length * $i / $count}]
    set vertical [expr {abs($y1 - $y0)}]
    if {$d <= $vertical} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $d : -$d)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($d - $vertical)}]
      set y $y1
    }
    set label [expr {$i == $count ? $name : "${name}_rep$i"}]
    set net [add_buffer $label $::cts(trunk_buffer) $x $y $net]
    lappend ::trunk_nets $net
  }
  return $net
}
set trunk_nets {}
# The port's driver is a small buffer, so an entry buffer stands right at the
# port and drives the run to the root.
set port_box [[lindex [[$block findBTerm $cts(clock_port)] getBPins] 0] getBBox]
set port_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set entry_y [expr {[um [[$block getCoreArea] yMax]] - 2 * $row_height}]
set entry_net [add_buffer clktrunk_entry $cts(trunk_buffer) $port_x $entry_y $port_net]
lappend trunk_nets $entry_net
set root_net [add_trunk_run clktrunk_root $port_x $entry_y $root_x $tree_y $entry_net]
set west_net [add_trunk_run clktrunk_west $root_x $tree_y $west_x $tree_y $root_net]
set east_net [add_trunk_run clktrunk_east $root_x $tree_y $east_x $tree_y $root_net]
set block_feed {}
foreach entry $pins_x half [list $west_net $west_net $east_net $east_net] half_x [list $west_x $west_x $east_x $east_x] index {0 1 2 3} {
  lassign $entry x pin
  set leaf_net [add_trunk_run clktrunk_block$index $half_x $tree_y $x $tree_y $half]
  # The net that feeds the block's last buffer also feeds the tap of the
  # top's registers in the block's region.
  lappend block_feed [[[$block findInst clktrunk_block$index] findITerm A] getNet]
  $pin disconnect
  $pin connect $leaf_net
  puts [format "block clock pin %s on %s at %.1f um" [[$pin getInst] getName] [$leaf_net getName] $x]
}

# THE TOP'S OWN REGISTERS
# Each register (or clock gate) hangs on a tap beside the trunk buffer of the
# nearest block, fed by the same net as that buffer, so that a region's tree
# starts where the block's does. One tap at the root (run top-eco) spread the
# top's registers from 503 to 706 ps over the 670 um die. Buffers added ahead
# of each tap below balance its registers to the block's.
set region_pins {}
foreach entry $pins_x { lappend region_pins {} }
foreach pin $register_pins {
  lassign [$pin getAvgXY] found px py
  set best 0
  foreach entry $pins_x index {0 1 2 3} {
    if {abs([um $px] - [lindex $entry 0]) < abs([um $px] - [lindex $pins_x $best 0])} {
      set best $index
    }
  }
  lset region_pins $best [concat [lindex $region_pins $best] [list $pin]]
}
set tap_nets {}
set tap_drivers {}
foreach entry $pins_x feed $block_feed members $region_pins index {0 1 2 3} {
  if {[llength $members] == 0} {
    puts "region $index: no register or clock gate pins"
    lappend tap_nets ""
    lappend tap_drivers ""
    continue
  }
  set tap_net [add_buffer clktrunk_tap$index $cts(trunk_buffer) [lindex $entry 0] [expr {$tree_y + 2 * $row_height}] $feed]
  foreach pin $members {
    $pin disconnect
    $pin connect $tap_net
  }
  lappend tap_nets $tap_net
  lappend tap_drivers [$block findInst clktrunk_tap$index]
  puts "region $index: [llength $members] register and clock gate pins on [$tap_net getName]"
}
# TREES
set detached [detach_macro_clocks $macros(master) $cts(macro_clock_pin)]
set tree_nets [list $cts(ring_clock)]
foreach net $tap_nets {
  if {$net ne ""} {
    lappend tree_nets [$net getName]
  }
}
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
set bank_x 0.0
foreach entry $detached {
  lassign [[[lindex $entry 0] findITerm [lindex $entry 1]] getAvgXY] found px py
  set bank_x [expr {$bank_x + [um $px] / [llength $detached]}]
}
set bank_region [lsearch -not -exact $tap_nets ""]
foreach entry $pins_x index {0 1 2 3} {
  if {[lindex $tap_nets $index] ne "" && abs($bank_x - [lindex $entry 0]) < abs($bank_x - [lindex $pins_x $bank_region 0])} {
    set bank_region $index
  }
}
set bank_root_net [add_buffer clkbank_root $cts(trunk_buffer) [lindex $pins_x $bank_region 0] [expr {$tree_y + 4 * $row_height}] [lindex $tap_nets $bank_region]]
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

# Puts one more chain buffer ahead of driver (its clock input: A for a
# buffer, CLK for a clock gate); returns the new buffer.
proc add_chain_buffer {driver name master step} {
  set block [ord::get_db_block]
  set input [expr {[$driver findITerm A] ne "NULL" ? "A" : "CLK"}]
  set in_net [[$driver findITerm $input] getNet]
  set link [odb::dbNet_create $block ${name}_net]
  $link setSigType CLOCK
  set extra [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign [$driver getLocation] cx cy
  $extra setLocation [expr {$cx + $step * [ord::microns_to_dbu 0.6]}] $cy
  $extra setPlacementStatus PLACED
  [$driver findITerm $input] disconnect
  [$extra findITerm A] connect $in_net
  [$extra findITerm Y] connect $link
  [$driver findITerm $input] connect $link
  return $extra
}

# BALANCE
# The blocks' registers sit the block's own insertion delay (from its view)
# below their clock pin. Buffers are added to the tap's chain until the top's
# registers arrive with them.
set ::clock_tree_built 1
prepare_timing
# The functional constraints would hold the scan enable to one core_clk
# period. Its setup is timed at sign-off in shift mode, at ten times that
# period, so the flow leaves it out; hold from it is still repaired.
set_false_path -setup -from [get_ports scan_en]
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LEAVES OF THE TREE BUILDER
# In this long, low core the tree builder left leaves of up to 20 registers
# spread over 100 um, some with their buffer 130 um away (ring_clk: a BUFx12
# at x = 662 um for four ring node flops at 530 um; 145 ps of clock slew at
# placement). Each leaf's registers are cut, west to east, into groups no
# wider than cts(leaf_span) um; the leaf's buffer moves to the first group
# and a copy of it, fed from the same net, drives each further group.
# A dummy load of the tree builder: a cell whose outputs drive nothing. Its
# master varies (CKINVDCx8 and BUFx4 on ring_clk leaves in run top-margin,
# which an INV* pattern missed, so those leaves stayed with their buffer
# 80 um from the registers: 150 ps of clock slew at TT).
proc load_only {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
      if {[$iterm getNet] ne "NULL"} {
        return 0
      }
    }
  }
  expr {$outputs > 0}
}

proc split_leaves {span} {
  set block [ord::get_db_block]
  set added 0
  set split 0
  foreach net [$block getNets] {
    if {[$net isDoNotTouch] || [$net isSpecial]} {
      continue
    }
    set driver ""
    set sinks {}
    set dummies {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[load_only $inst]} {
        lappend dummies $inst
      } elseif {![[$inst getMaster] isBlock]
                && ([[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK")} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $iterm]
      } else {
        set sinks {}
        break
      }
    }
    if {$driver eq "" || [llength $sinks] == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set groups {}
    set group {}
    foreach sink [lsort -real -index 0 $sinks] {
      if {[llength $group] > 0 && [lindex $sink 0] - [lindex $group 0 0] > $span} {
        lappend groups $group
        set group {}
      }
      lappend group $sink
    }
    lappend groups $group
    set in_net [[$driver findITerm A] getNet]
    set index 0
    foreach group $groups {
      set cx 0.0
      set cy 0.0
      foreach sink $group {
        set cx [expr {$cx + [lindex $sink 0] / [llength $group]}]
        set cy [expr {$cy + [lindex $sink 1] / [llength $group]}]
      }
      if {$index == 0} {
        # the tree builder's dummy loads go with the leaf's own buffer
        foreach inst [concat [list $driver] $dummies] {
          $inst setLocation [ord::microns_to_dbu [snap $cx $::site_width]] [ord::microns_to_dbu [snap $cy $::row_height]]
        }
      } else {
        set out [add_buffer "[$driver getName]_split$index" [[$driver getMaster] getName] $cx $cy $in_net]
        foreach sink $group {
          set iterm [lindex $sink 2]
          $iterm disconnect
          $iterm connect $out
        }
        incr added
      }
      incr index
    }
    if {$index > 1} {
      incr split
    }
  }
  puts "leaves split: $split, buffers added: $added"
  detailed_placement
}
split_leaves $cts(leaf_span)

# Each slice's ring_clk pin gets a buffer beside it, since the tree reached
# them over long wires (135 ps of slew at placement).
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $floorplan(block_master)} {
    continue
  }
  set pin [$inst findITerm $cts(ring_clock)]
  set net [$pin getNet]
  lassign [$pin getAvgXY] found px py
  $pin disconnect
  $pin connect [add_buffer clkring_[$inst getName] $cts(trunk_buffer) [expr {[um $px] - $cts(trunk_offset)}] [um $py] $net]
}
estimate_parasitics -placement

# The trunk is left as built: repair put repeaters on one half only.
foreach net $trunk_nets {
  $net setDoNotTouch 1
}
# Drivers are sized before the balance: sized after it, they took the top's
# registers 50 ps ahead of the blocks'.
repair_clock_nets
upsize_slow_clock_drivers $cts(clock_slew_target)
estimate_parasitics -placement
# The balance below puts buffers ahead of taps on the trunk's nets.
foreach net $trunk_nets {
  $net setDoNotTouch 0
}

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
# Each region's registers (by place) are balanced to its block's.
foreach entry $pins_x driver $tap_drivers index {0 1 2 3} {
  if {$driver eq ""} {
    continue
  }
  set ::region_clock_pins {}
  foreach pin $top_clock_pins {
    set px [um [lindex [[sta::sta_to_db_pin $pin] getAvgXY] 1]]
    set best 0
    foreach other $pins_x k {0 1 2 3} {
      if {abs($px - [lindex $other 0]) < abs($px - [lindex $pins_x $best 0])} {
        set best $k
      }
    }
    if {$best == $index} {
      lappend ::region_clock_pins $pin
    }
  }
  set ::region_block_pin [lindex $block_clock_pins $index]
  balance_branch "region $index registers" $driver clktrunk_chain${index}_ $::region_clock_pins \
    {expr {[get_property $::region_block_pin arrival_max_rise] + $block_latency}}
}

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

# LEAVES
# The tree builder left the top's registers spread over about 115 ps, leaf by
# leaf (gated branches are balanced against free ones only coarsely). Every
# leaf whose registers arrive more than half a step ahead of the median gets
# chain buffers ahead of its driver, as many as the gap holds, then a second
# pass mends what the first misjudged.
proc median {values} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}
proc leaf_groups {pins} {
  set groups [dict create]
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver ne ""} {
      dict lappend groups $driver $pin
    }
  }
  return $groups
}
# Arrivals of the register clock pins below a driver, through buffers,
# inverters and clock gates (the tree's, and those that repair_clock_nets
# puts on long wires).
proc subtree_arrivals {driver} {
  set arrivals {}
  set insts [list $driver]
  while {[llength $insts] > 0} {
    set inst [lindex $insts 0]
    set insts [lrange $insts 1 end]
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$out getNet] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[dict exists $::pin_of_iterm $iterm]} {
          lappend arrivals [get_property [dict get $::pin_of_iterm $iterm] arrival_max_rise]
        } elseif {[regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
          lappend insts [$iterm getInst]
        }
      }
    }
  }
  return $arrivals
}
set pin_of_iterm [dict create]
foreach pin $top_clock_pins {
  dict set pin_of_iterm [sta::sta_to_db_pin $pin] $pin
}
set start_arrivals [lmap pin $top_clock_pins {get_property $pin arrival_max_rise}]
set leaf_reference [median $start_arrivals]
set leaf_ceiling [lindex [lsort -real $start_arrivals] end]
puts [format "top registers from %.1f to %.1f ps, median %.1f" [lindex [lsort -real $start_arrivals] 0] $leaf_ceiling $leaf_reference]
set leaf_step_ps 16.0
# A driver is delayed by the gap of its own registers to the median, and
# never so far that a register below it passes the latest one.
for {set pass 0} {$pass < 2} {incr pass} {
  set added 0
  set leaves 0
  dict for {driver leaf_pins} [leaf_groups $top_clock_pins] {
    set gap [expr {$leaf_reference - [mean_arrival $leaf_pins]}]
    set room [expr {$leaf_ceiling - [lindex [lsort -real [subtree_arrivals $driver]] end]}]
    set count [expr {int(round(min($gap, $room) / $leaf_step_ps))}]
    if {$count < 1} {
      continue
    }
    incr leaves
    for {set i 0} {$i < $count} {incr i} {
      add_chain_buffer $driver "[$driver getName]_delay${pass}_$i" $::cts(chain_buffer) [expr {$i + 1}]
      incr added
    }
  }
  estimate_parasitics -placement
  puts [format "leaf pass %d: %d buffers ahead of %d leaves" $pass $added $leaves]
}
set arrivals [lsort -real [lmap pin $top_clock_pins {get_property $pin arrival_max_rise}]]
foreach net $trunk_nets {
  $net setDoNotTouch 1
}
set arrivals [lsort -real [lmap pin $top_clock_pins {get_property $pin arrival_max_rise}]]
puts [format "top registers from %.1f to %.1f ps, median %.1f ps" [lindex $arrivals 0] [lindex $arrivals end] [lindex $arrivals [expr {[llength $arrivals] / 2}]]]
foreach entry $pins_x index {0 1 2 3} {
  set name [[[lindex $entry 1] getInst] getName]
  puts [format "block %d clock pin %.1f ps" $index [get_property [get_pins $name/$cts(clock_port)] arrival_max_rise]]
}
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/Y]
      puts [format "trunk %s %.1f ps slew %.1f ps" [[$iterm getInst] getName] [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
    }
  }
}

# REPAIR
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
