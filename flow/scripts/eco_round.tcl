# ECO ROUND ON A ROUTED DATABASE
# Shared by the ECO stages: a snapshot of the placement, legalisation that
# moves only new and resized cells, and an incremental global and detailed
# route of the nets whose pins changed or moved. The rest of the wiring stays
# as routed.

proc report_round {label} {
  puts "== $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}

# Slew (with a margin in per cent), setup and hold (margins in ps).
proc eco_repair {slew_margin setup_margin hold_margin} {
  repair_design -slew_margin $slew_margin
  # Removing a buffer stopped the incremental global router with GRT-0703 (no
  # segment reaches a pin) at the first setup move, at both levels.
  repair_timing -setup -repair_tns 100 -setup_margin $setup_margin -skip_buffer_removal
  repair_timing -hold -hold_margin $hold_margin
  # Hold buffers took 14 ps of setup at the slice's global route (run
  # slice-margin), so setup is repaired once more around them.
  repair_timing -setup -repair_tns 100 -setup_margin $setup_margin -skip_buffer_removal
}

# Master and location of every cell, before the edits.
proc eco_snapshot {} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $before
}

proc eco_changed {before inst} {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  expr {![dict exists $before $name] || [dict get $before $name] ne $now}
}

# Cells that the edits left alone are locked, so that only new and resized
# cells move.
proc eco_legalise {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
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
}

proc eco_add_nets {netsVar inst} {
  upvar 1 $netsVar nets
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}

# Destroys the wires of every net whose pins changed or moved, and routes
# them again. The router can find no access point on a pin beside a new or
# moved cell, though its net was not touched (DRT-1231): with scope "halo"
# the nets of every cell within the halo of a changed one are routed again
# too (1 um along the row, 0.3 um, one row, across); with scope "all" every
# signal net's wires are destroyed and routed again along their guides.
proc eco_route {before {scope halo}} {
  if {$scope ni {halo all}} {
    error "eco: route scope $scope is neither halo nor all"
  }
  set block [ord::get_db_block]
  set nets [dict create]
  set changed_insts 0
  set halo_x [ord::microns_to_dbu 1.0]
  set halo_y [ord::microns_to_dbu 0.3]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[eco_changed $before $inst]} {
      incr changed_insts
      eco_add_nets nets $inst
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
        eco_add_nets nets $inst
        break
      }
    }
  }
  puts "eco: $neighbours cells within the halo of a changed one"
  if {$scope eq "all"} {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
    puts "eco: every signal net's wires are destroyed"
  }

  # Nets whose driver or loads were removed by the repair also lose their
  # wires.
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

  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $::env(REPORTS)/[file rootname [file tail $::env(STAGE_OUT)]]_drc.rpt -verbose 1
  check_antennas
  set_thread_count 4
}
