source [file dirname [info script]]/load.tcl

source [file dirname [info script]]/routed.tcl
prepare_routed_timing

# PARASITICS
extract_routed $::env(STAGE_IN) [file rootname $::env(STAGE_OUT)].spef

# SHARE
# SLVT cells with the most setup slack move to the LVT cell of the same
# footprint until the share is under the limit. The wires stay as routed.
set slvt {}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    lappend slvt $inst
  }
}
set limit [expr {int($vt(max_share) * $cells)}]
set need [expr {[llength $slvt] - $limit}]
puts [format "cells %d, SLVT %d (%.1f%%), to move %d" $cells [llength $slvt] [expr {100.0 * [llength $slvt] / $cells}] $need]

set floor [expr {min([worst_slack -max], $vt(min_slack))}]
set candidates {}
foreach inst $slvt {
  set name [$inst getName]
  set lvt [string range [[$inst getMaster] getName] 0 end-2]L
  if {[get_lib_cells -quiet */$lvt] eq ""} {
    continue
  }
  set slack 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack ne "" && $pin_slack ne "INF" && $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  if {$slack > $vt(min_cell_slack)} {
    lappend candidates [list $slack $name [[$inst getMaster] getName] $lvt]
  }
}
set candidates [lsort -real -decreasing -index 0 $candidates]
puts "candidates [llength $candidates], setup floor [format %.1f $floor] ps"

set moved 0
set batch $vt(batch)
set index 0
while {$moved < $need && $index < [llength $candidates]} {
  set group [lrange $candidates $index [expr {$index + min($batch, $need - $moved) - 1}]]
  foreach entry $group {
    lassign $entry slack name slow fast
    replace_cell $name $fast
  }
  if {[worst_slack -max] < $floor} {
    foreach entry $group {
      lassign $entry slack name slow fast
      replace_cell $name $slow
    }
    if {$batch > 1} {
      set batch [expr {$batch / 2}]
      continue
    }
    incr index
    set batch $vt(batch)
    continue
  }
  incr moved [llength $group]
  incr index [llength $group]
}
puts [format "moved %d cells to LVT; SLVT share %.1f%%" $moved [expr {100.0 * ([llength $slvt] - $moved) / $cells}]]
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage
