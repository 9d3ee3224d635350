# Writes the top's bump feed points for the sign-off's [power] sources from
# the grid of STAGE_IN, to OUT. Bumps stand on a square array of
# power(bump_pitch) um, VDD and VSS alternating like a chequerboard, each
# landing on an M9 strap of its net. A bump feeds that strap at five points
# over the pad's length.
source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_w [ord::dbu_to_microns [$die dx]]
set die_h [ord::dbu_to_microns [$die dy]]
set pitch $power(bump_pitch)
set pad $power(bump_pad)

# M9 STRAPS
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps($net_name) [list [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]] \
        [ord::dbu_to_microns [$wire yMin]] [ord::dbu_to_microns [$wire yMax]]]
    }
  }
  if {[llength $straps($net_name)] == 0} {
    error "no M9 strap on $net_name"
  }
}

# BUMP ARRAY
# Columns follow the strap pairs, every power(bump_pitch) um; a bump sits on
# its net's strap of the pair.
set pairs [lsort -real -index 0 $straps(VDD)]
set strap_pitch [expr {[lindex $pairs 1 0] - [lindex $pairs 0 0]}]
set every [expr {max(1, int(round($pitch / $strap_pitch)))}]
set columns {}
for {set index 0} {$index < [llength $pairs]} {incr index $every} {
  set vdd [lindex $pairs $index]
  set vss ""
  foreach strap $straps(VSS) {
    if {$vss eq "" || abs([lindex $strap 0] - [lindex $vdd 0]) < abs([lindex $vss 0] - [lindex $vdd 0])} {
      set vss $strap
    }
  }
  lappend columns [list $vdd $vss]
}
set rows [expr {int(floor($die_h / $pitch))}]
set y0 [expr {($die_h - ($rows - 1) * $pitch) / 2}]
set handle [open $::env(OUT) w]
set counts [dict create VDD 0 VSS 0]
foreach net_name {VDD VSS} {
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < [llength $columns]} {incr column} {
      if {(($row + $column) % 2 == 0) != ($net_name eq "VDD")} {
        continue
      }
      lassign [lindex $columns $column [expr {$net_name eq "VDD" ? 0 : 1}]] sx low high
      set y [expr {$y0 + $row * $pitch}]
      foreach step {-2 -1 0 1 2} {
        set py [expr {min($high, max($low, $y + $step * $pad / 4.0))}]
        lappend points [format {["M9", %.3f, %.3f]} $sx $py]
      }
      dict incr counts $net_name
    }
  }
  puts $handle "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
}
close $handle
puts "bumps: [dict get $counts VDD] VDD and [dict get $counts VSS] VSS on a $pitch um array"
