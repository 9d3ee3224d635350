source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_ux [ord::dbu_to_microns [$die xMax]]
set die_uy [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set track 0.048
set track_offset 0.012

# PORT GROUPS
# Ports are found by their group's name, and bus bits run in index order.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    dict lappend group_bits $base [list $index $name]
  } else {
    dict lappend group_bits $name [list 0 $name]
  }
}
proc ports_of {groups} {
  set names {}
  foreach group $groups {
    if {![dict exists $::group_bits $group]} { error "no port of group $group" }
    foreach bit [lsort -integer -index 0 [dict get $::group_bits $group]] { lappend names [lindex $bit 1] }
    dict unset ::group_bits $group
  }
  return $names
}

proc place_along {names edge lo hi} {
  if {![llength $names]} return
  set count [llength $names]
  set pitch [expr {max(2, int(($hi - $lo) / $count / $::track)) * $::track}]
  set start [expr {($lo + $hi - ($count - 1) * $pitch) / 2}]
  set start [expr {$::track_offset + round(($start - $::track_offset) / $::track) * $::track}]
  set position $start
  # Side ports run from north to south.
  if {$edge ne "north"} { set names [lreverse $names] }
  foreach name $names {
    switch $edge {
      north { place_pin -pin_name $name -layer $::pins(layer_north) -location [list $position $::die_uy] -pin_size {0.024 0.192} -force_to_die_boundary }
      west  { place_pin -pin_name $name -layer $::pins(layer_side) -location [list 0 $position] -pin_size {0.192 0.024} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer $::pins(layer_side) -location [list $::die_ux $position] -pin_size {0.192 0.024} -force_to_die_boundary }
    }
    set position [expr {$position + $pitch}]
  }
}

# NORTH EDGE
set north [ports_of $pins(north)]
if {$pins(north_anchor) eq ""} {
  place_along $north north [expr {$core_lx + 1}] [expr {$core_ux - 1}]
} else {
  # The anchor port stands at the centre, with the ports listed before it to
  # the west and the rest to the east, clear of the central keep-out.
  set anchor [lsearch -exact $north $pins(north_anchor)]
  set centre [expr {$::track_offset + round(($die_ux / 2 - $::track_offset) / $::track) * $::track}]
  place_along [list $pins(north_anchor)] north $centre $centre
  place_along [lrange $north 0 [expr {$anchor - 1}]] north [expr {$core_lx + 1}] [expr {$centre - $pins(north_gap) / 2}]
  place_along [lrange $north [expr {$anchor + 1}] end] north [expr {$centre + $pins(north_gap) / 2}] [expr {$core_ux - 1}]
}

# WEST AND EAST EDGES
lassign $pins(side_span) low high
place_along [ports_of $pins(west)] west [expr {$low * $die_uy}] [expr {$high * $die_uy}]
place_along [ports_of $pins(east)] east [expr {$low * $die_uy}] [expr {$high * $die_uy}]

if {[dict size $group_bits]} { error "ports without a side: [dict keys $group_bits]" }

save_stage
