source [file dirname [info script]]/load.tcl

prepare_timing
# Clock wires are estimated on M5, where the tree runs, rather than at the
# platform's average of all layers.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the registers. Their clock pins leave the net for the build and are
# hung afterwards on the nearest leaf of the tree of the net they came from.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK" || [$master getName] ne $macros(master)} {
    continue
  }
  set pin [$inst findITerm $cts(macro_clock_pin)]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend srams [list $inst [$net getName]]
  $pin disconnect
}
puts "macros off the tree: [llength $srams]"

# TREE
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
  -sink_clustering_enable -sink_clustering_size $cts(cluster_size) \
  -sink_clustering_max_diameter $cts(cluster_diameter)

proc leaf_drivers {net_name} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match "clkbuf_leaf_*" $name] && [string match "*_${net_name}*" $name]} {
      lappend drivers $inst
    }
  }
  return $drivers
}

foreach entry $srams {
  lassign $entry inst net_name
  set pin [$inst findITerm $cts(macro_clock_pin)]
  set drivers [leaf_drivers $net_name]
  if {[llength $drivers] == 0} {
    # A net that got no tree (a few sinks) keeps its driver.
    $pin connect [$block findNet $net_name]
    puts "macro [$inst getName] back on $net_name"
    continue
  }
  lassign [$pin getAvgXY] found px py
  set best {}
  set best_distance 1e12
  foreach buffer $drivers {
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $px) + abs($by - $py)}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  set leaf_net [[$best findITerm Y] getNet]
  $pin connect $leaf_net
  puts "macro [$inst getName] on [$leaf_net getName] ([expr {$best_distance / 1000.0}] um)"
}

# CONSTRAINTS AFTER THE TREE
# The budgets now count from the built tree's mean arrival.
set ::clock_tree_built 1
prepare_timing
# Setup from the scan enable matters only in shift mode, whose period is ten
# times the functional one and which the shift constraints time.
set_false_path -setup -from [get_ports scan_en]
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_clock_nets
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
report_clock_skew
report_clock_min_period

save_stage
