source [file dirname [info script]]/load.tcl

source [file dirname [info script]]/routed.tcl
source $::env(SKEW_SETTINGS)
prepare_routed_timing

# PARASITICS
extract_routed $::env(STAGE_IN) [file rootname $::env(STAGE_OUT)].spef

# USEFUL SKEW BY THE THRESHOLD VOLTAGE OF CLOCK CELLS
# A register that launches a failing path while its own inputs have setup
# slack can take its clock earlier, and one that captures a failing path
# while its outputs have slack can take it later. The clock cell that drives
# the register's clock pin (a leaf buffer or a clock gate) moves one flavour
# faster (RVT, LVT, SLVT) or slower, within the same footprint: the cell
# stays where it is and the wires stay as routed. Each move is timed at
# both corners and kept only if it raises the worst setup slack, or keeps it
# and lowers the total, without taking the worst hold slack below
# skew(hold_floor) or below where it stood. The cells of the worst path may
# also move one flavour faster, within an SLVT share (skew(max_share)).

set ladder {R L SL}

proc flavour_of {master} {
  if {[regexp {_75t_(SL|L|R)$} $master -> tag]} {
    return $tag
  }
  return ""
}

# The clock cell that drives a pin, or "".
proc clock_driver {pin} {
  if {$pin eq "" || $pin eq "NULL"} {
    return ""
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return [get_cells -of_objects $driver]
  }
  return ""
}

# The clock cells above a register's clock pin, nearest first: the leaf
# buffer, the buffers above it and a clock gate, up to skew(levels) cells.
proc clock_path {pin} {
  set cells {}
  set cell [clock_driver $pin]
  while {$cell ne "" && [llength $cells] < $::skew(levels)} {
    lappend cells $cell
    set input ""
    foreach name {A CLK} {
      set input [get_pins -quiet [get_full_name $cell]/$name]
      if {$input ne ""} {
        break
      }
    }
    set cell [clock_driver $input]
  }
  return $cells
}

# The same cell one flavour faster (step 1) or slower (step -1), or "".
proc neighbour_master {cell step} {
  set master [get_property $cell ref_name]
  set tag [flavour_of $master]
  if {$tag eq ""} {
    return ""
  }
  set index [expr {[lsearch $::ladder $tag] + $step}]
  if {$index < 0 || $index >= [llength $::ladder]} {
    return ""
  }
  set other [regsub {_75t_(SL|L|R)$} $master "_75t_[lindex $::ladder $index]"]
  if {[get_lib_cells -quiet */$other] eq ""} {
    return ""
  }
  return $other
}

proc state {} {
  list [worst_slack -max] [total_negative_slack -max] [worst_slack -min]
}

set core_cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr core_cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

set start [state]
puts [format "skew: start setup %.2f ps, TNS %.3f ns, hold %.2f ps" \
  [lindex $start 0] [expr {[lindex $start 1] / 1000.0}] [lindex $start 2]]
set hold_floor [expr {min($skew(hold_floor), [lindex $start 2])}]
set moves 0
set barred {}
while {$moves < $skew(max_moves)} {
  lassign [state] wns tns hold
  if {$wns >= $skew(target)} {
    break
  }
  # Candidates from the worst paths under the target, one per endpoint.
  set candidates {}
  foreach path [find_timing_paths -path_delay max -group_path_count $skew(paths) \
                  -endpoint_path_count 1 -slack_max $skew(target)] {
    set launch [clock_path [get_property $path startpoint]]
    set capture [clock_path [get_property $path endpoint_clock_pin]]
    foreach {cells step} [list $launch 1 $capture -1] {
      foreach cell $cells {
        set key "[get_full_name $cell] $step"
        if {$key in $barred || [lsearch -exact -index 0 $candidates $key] >= 0} {
          continue
        }
        set other [neighbour_master $cell $step]
        if {$other ne ""} {
          lappend candidates [list $key $cell $other]
        }
      }
    }
  }
  # The cells of the worst path may also move one flavour faster, while the
  # share of SLVT cells stays under skew(max_share).
  set worst_path [lindex [find_timing_paths -path_delay max -slack_max $skew(target)] 0]
  if {$worst_path ne "" && $slvt < $skew(max_share) * $core_cells} {
    foreach point [get_property $worst_path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set key "[get_full_name $cell] 1"
      if {$key in $barred || [lsearch -exact -index 0 $candidates $key] >= 0} {
        continue
      }
      set other [neighbour_master $cell 1]
      if {$other ne ""} {
        lappend candidates [list $key $cell $other]
      }
    }
  }
  if {$candidates eq {}} {
    break
  }
  # Each candidate is timed alone; the best one is kept.
  set best ""
  set best_state [list $wns $tns]
  foreach candidate $candidates {
    lassign $candidate key cell other
    set own [get_property $cell ref_name]
    replace_cell $cell $other
    lassign [state] new_wns new_tns new_hold
    replace_cell $cell $own
    if {$new_hold < $hold_floor} {
      continue
    }
    lassign $best_state best_wns best_tns
    if {$new_wns > $best_wns + 0.005 || ($new_wns >= $best_wns - 0.005 && $new_tns > $best_tns + 0.5)} {
      set best $candidate
      set best_state [list $new_wns $new_tns]
    }
  }
  if {$best eq ""} {
    break
  }
  lassign $best key cell other
  set own [get_property $cell ref_name]
  replace_cell $cell $other
  incr moves
  if {[string match *_SL $other]} {
    incr slvt
  }
  if {[string match *_SL $own]} {
    incr slvt -1
  }
  # A cell moved is not moved back the other way.
  set back [expr {-[lindex $key 1]}]
  lappend barred "[get_full_name $cell] $back"
  lassign [state] wns tns hold
  puts [format "skew: %s %s -> %s: setup %.2f ps, TNS %.3f ns, hold %.2f ps" \
    [get_full_name $cell] $own $other $wns [expr {$tns / 1000.0}] $hold]
}
puts [format "skew: %d cells moved; SLVT %d of %d cells (%.2f%%)" $moves $slvt $core_cells [expr {100.0 * $slvt / $core_cells}]]
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

save_stage
