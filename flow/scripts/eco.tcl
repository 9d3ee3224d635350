source [file dirname [info script]]/load.tcl

# ECO ON THE ROUTED DATABASE
# One round: timing from the routed wires' own extraction, repair of slew,
# setup and hold, legalisation that moves only new and resized cells, and an
# incremental global and detailed route of the nets whose pins changed or
# moved. The rest of the wiring stays as routed.

source [file dirname [info script]]/routed.tcl
prepare_routed_timing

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
# The router can find no access point on a pin beside a new or moved cell,
# though its net was not touched (DRT-1231): the nets of every cell within
# the halo of a changed one are routed again too.
# Halo: 1 um along the row, 0.3 um (one row) across.
set halo_x [ord::microns_to_dbu 1.0]
set halo_y [ord::microns_to_dbu 0.3]
set boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}
set neighbours 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach halo $boxes {
    lassign $halo x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr neighbours
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
      break
    }
  }
}
puts "eco: $neighbours cells within the halo of a changed one"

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
