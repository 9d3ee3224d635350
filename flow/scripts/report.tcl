source [file dirname [info script]]/load.tcl

set reports $::env(REPORTS)
file mkdir $reports

# Timing is reported in the functional mode as it is signed off, with the scan
# enable held low.
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal [join $route(signal_layers) -] -clock [join $route(clock_layers) -]
set_global_routing_layer_adjustment [join $route(signal_layers) -] 0.25

# AREA
set block [ord::get_db_block]
set cells 0
set flops 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} { incr flops }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set die [$block getDieArea]

# TIMING
estimate_parasitics -placement
set wns [sta::worst_slack_cmd max]
report_checks -path_delay max -sort_by_slack -group_path_count 200 -endpoint_path_count 1 -format summary > $reports/setup_summary.txt
report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold_paths.txt
check_setup -verbose > $reports/check_setup.txt

set summary [open $reports/summary.txt w]
puts $summary [format "outline         %.3f x %.3f um (core %.3f x %.3f um)" \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts $summary [format "cells           %d (%d flops), %.1f um2 with taps" $cells $flops $cell_area]
puts $summary [format "macros          %.1f um2" $macro_area]
puts $summary [format "utilisation     %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "setup WNS       %.1f ps" [sta::time_sta_ui $wns]]
puts $summary [format "setup TNS       %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "failing ends    %d" [sta::endpoint_violation_count max]]
close $summary

# LAYOUT
# One box a line for the picture: kind and corners in um.
set handle [open $reports/placed.boxes w]
proc box_line {handle kind box} {
  puts $handle [format "%s %.3f %.3f %.3f %.3f" $kind [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
box_line $handle die $die
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set kind [expr {$master eq "fakeram_256x128" ? "macro" : "block"}]
  } elseif {[string match TAPCELL* $master]} {
    set kind tap
  } elseif {[regexp {^(SDF|DFF|ICG)} $master]} {
    set kind flop
  } elseif {[regexp {^(BUF|HB)} $master]} {
    set kind buffer
  } else {
    set kind logic
  }
  box_line $handle $kind [$inst getBBox]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { box_line $handle pin $box }
  }
}
close $handle

# CONGESTION
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
