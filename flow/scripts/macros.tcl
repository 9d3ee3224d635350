source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set site_width 0.054
set row_height 0.270
proc snap {value pitch} { expr {round($value / $pitch) * $pitch} }
proc by_name {insts} { lmap pair [lsort -dictionary -index 0 [lmap inst $insts {list [$inst getName] $inst}]] {lindex $pair 1} }
proc of_master {block name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $name} { lappend found $inst }
  }
  by_name $found
}

# BLOCKS
if {$floorplan(style) eq "top"} {
  set blocks [of_master $block $floorplan(block_master)]
  set x $floorplan(block_margin)
  foreach inst $blocks {
    place_macro -macro_name [$inst getName] -location [list [snap $x $site_width] $floorplan(block_margin)] -orientation R0
    $inst setPlacementStatus FIRM
    set x [expr {$x + [ord::dbu_to_microns [[$inst getMaster] getWidth]] + $floorplan(block_channel)}]
  }
  set block_height [ord::dbu_to_microns [[[lindex $blocks 0] getMaster] getHeight]]
  set macro_y [expr {$floorplan(block_margin) + $block_height + $floorplan(band) + $macros(halo)}]
} else {
  set macro_y $core_ly
}

# MACRO ROW
# Roles are filled by query: the tag macro by its name, the others in name order.
set macro_list [of_master $block $macros(master)]
set tag [lsearch -all -inline -glob [lmap inst $macro_list {$inst getName}] $macros(tag_pattern)]
set others [lmap inst $macro_list {expr {[$inst getName] in $tag ? [continue] : $inst}}]
set row {}
foreach {role orientation} $macros(row) {
  if {$role eq "tag"} {
    if {[llength $tag] != 1} { error "expected one macro matching $macros(tag_pattern), found [llength $tag]" }
    lappend row [$block findInst [lindex $tag 0]] $orientation
  } else {
    if {![llength $others]} { error "more $role macros in the row than in the design" }
    lappend row [lindex $others 0] $orientation
    set others [lrange $others 1 end]
  }
}
if {[llength $others]} { error "[llength $others] macros have no place in the row" }

set macro_width [ord::dbu_to_microns [[[lindex $row 0] getMaster] getWidth]]
set row_width [expr {([llength $row] / 2) * $macro_width}]
foreach gap $macros(gaps) { set row_width [expr {$row_width + $gap}] }
set x [expr {($core_lx + $core_ux - $row_width) / 2}]
foreach {inst orientation} $row gap [concat $macros(gaps) 0] {
  place_macro -macro_name [$inst getName] -location [list [snap $x $site_width] [snap $macro_y $row_height]] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "%-40s %-3s at %.3f %.3f" [$inst getName] $orientation [snap $x $site_width] [snap $macro_y $row_height]]
  set x [expr {$x + $macro_width + $gap}]
}

# ROWS AND TAPS
set flavour [string map {SLVT SL LVT L RVT R} [lindex $::env(VT) 0]]
tapcell \
  -distance $place(tap_distance) \
  -tapcell_master TAPCELL_ASAP7_75t_$flavour \
  -endcap_master TAPCELL_ASAP7_75t_$flavour \
  -halo_width_x $macros(halo) \
  -halo_width_y $macros(halo)

save_stage
