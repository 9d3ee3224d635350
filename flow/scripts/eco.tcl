source [file dirname [info script]]/load.tcl

# ECO ON THE ROUTED DATABASE
# One round: timing from the routed wires' own extraction, repair of slew,
# setup and hold, legalisation that moves only new and resized cells, and an
# incremental global and detailed route of the nets whose pins changed or
# moved. The rest of the wiring stays as routed.

set ::clock_tree_built 1
prepare_timing
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]

source [file dirname [info script]]/routed.tcl

proc report_round {label} {
  puts "== $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}

# Nets that the resizer touches are estimated from placement; the others keep
# their extracted parasitics.
estimate_parasitics -placement
extract_routed $::env(STAGE_IN) [file rootname $::env(STAGE_OUT)]_before.spef
report_round "before the ECO (extracted)"

# SNAPSHOT
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# REPAIR
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -setup_margin $eco(setup_margin)
repair_timing -hold -hold_margin $eco(hold_margin)

# LEGALISE
# Cells that the repair left alone are locked, so that only new and resized
# cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
set changed_insts 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed_insts
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
# Nets whose driver or loads were removed by the repair also lose their wires.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    dict set nets [$net getName] $net
  }
}
set destroyed 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: $changed_insts cells new, resized or moved; $destroyed nets to route again"
global_route -end_incremental
global_connect

# DETAILED ROUTE
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt -verbose 1
check_antennas
set_thread_count 4

# RESULT
save_stage
extract_routed $::env(STAGE_OUT) [file rootname $::env(STAGE_OUT)].spef
report_round "after the ECO (extracted)"
