source [file dirname [info script]]/load.tcl

read_verilog $::env(STAGE_IN)
link_design $::env(DESIGN)

set block [ord::get_db_block]
set site_width 0.054
set row_height 0.270
proc snap {value pitch} { expr {round($value / $pitch) * $pitch} }

# AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# OUTLINE
set margin $floorplan(core_margin)
if {$floorplan(style) eq "block"} {
  # A block's core follows from its starting utilisation and aspect ratio.
  set core_area [expr {($cell_area + $macro_area) / $floorplan(utilisation)}]
  set core_width [snap [expr {sqrt($core_area * $floorplan(aspect))}] $site_width]
  set core_height [snap [expr {$core_area / $core_width}] $row_height]
  # From the RTL freeze on, the core is the one fixed then.
  if {[info exists floorplan(core)]} {
    puts [format "core from the cells: %.3f x %.3f um; fixed core: %s um" $core_width $core_height $floorplan(core)]
    lassign $floorplan(core) core_width core_height
  }
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
} else {
  # The top is a row of blocks with channels and margins, and a strip of
  # standing macros and buses above it.
  set block_master [[ord::get_db] findMaster $floorplan(block_master)]
  set block_width [ord::dbu_to_microns [$block_master getWidth]]
  set block_height [ord::dbu_to_microns [$block_master getHeight]]
  set count $floorplan(block_count)
  set die_width [snap [expr {2 * $floorplan(block_margin) + $count * $block_width + ($count - 1) * $floorplan(block_channel)}] $site_width]
  set strip [expr {$floorplan(macro_height) + 2 * $floorplan(macro_halo) + $floorplan(band)}]
  set die_height [snap [expr {2 * $floorplan(block_margin) + $block_height + $strip}] $row_height]
  set core_width [expr {$die_width - 2 * $margin}]
  set core_height [expr {$die_height - 2 * $margin}]
}

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set core_area [expr {$core_width * $core_height}]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, utilisation %.1f%%" \
  $die_width $die_height $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

save_stage
