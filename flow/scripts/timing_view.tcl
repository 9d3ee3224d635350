source [file dirname [info script]]/load.tcl

# The view is timed from the block's SDC without its driving cell, which
# write_timing_model would otherwise fold into every arc.
set handle [open $::env(SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $handle] "\n"] {^\s*set_driving_cell\M}]
close $handle
set view_sdc [file rootname $::env(VIEW)].sdc
set handle [open $view_sdc w]
puts $handle [join $lines "\n"]
close $handle

set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED)}]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $view_sdc
# A level may write its view for a stated edge at the inputs (ps), which the
# view then gives each data input as its max_transition.
set view(input_slew) 0
set view_file [file rootname $::env(SETTINGS)]_view.tcl
if {[file exists $view_file]} {
  source $view_file
}
# The view serves both modes of the level above, so the scan enable is free.
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
if {$routed} {
  # Parasitics extracted from the routed wires.
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file rootname $::env(VIEW)].spef
  write_spef $spef
  read_spef $spef

  # The level above balances its own registers to this mean insertion delay.
  set total 0.0
  set register_pins [all_registers -clock core_clk -clock_pins]
  foreach pin $register_pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  set handle [open [file rootname $::env(VIEW)].latency w]
  puts $handle [format %.1f [expr {$total / [llength $register_pins]}]]
  close $handle
} else {
  estimate_parasitics -placement
}

# A view with no stated input edge is written for an ideal edge.
if {$view(input_slew) == 0} {
  write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $::env(VIEW)
  return
}

# INPUT BUDGET
# The setup and recovery constraints grow with the input's edge and the
# hold and removal constraints shrink. The view takes the first kind from a
# model written for an edge of view(input_slew) and the second from one
# written for an ideal edge, so that both hold for any edge up to the limit,
# and gives each data input that edge as its max_transition.
proc read_lines {path} {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  return $lines
}

# Follows the pin, related pin and timing type through a Liberty file, line
# by line, and returns the key of a hold or removal values line.
proc hold_key {line state_name} {
  upvar $state_name state
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    dict set state pin $pin
    dict set state type ""
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    dict set state related ""
    dict set state type ""
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    dict set state related $related
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    dict set state type $type
  } elseif {[regexp {^\s*values\(} $line] && [regexp {^(hold|removal)_} [dict get $state type]]} {
    return [list [dict get $state pin] [dict get $state related] [dict get $state type]]
  }
  return ""
}

# Each constraint's values lines, keyed by pin, related pin and type.
proc min_constraints {lines} {
  set found [dict create]
  set state [dict create pin "" related "" type ""]
  foreach line $lines {
    set key [hold_key $line state]
    if {$key ne ""} {
      dict lappend found $key $line
    }
  }
  return $found
}

set ideal_view [file rootname $::env(VIEW)]_ideal_edge.lib
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $ideal_view
set ideal [min_constraints [read_lines $ideal_view]]
set_input_transition $view(input_slew) [all_inputs -no_clocks]
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $::env(VIEW)

set clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clocks [get_full_name $source]
  }
}
set out {}
set state [dict create pin "" related "" type ""]
set limited 0
set replaced 0
set used [dict create]
foreach line [read_lines $::env(VIEW)] {
  set key [hold_key $line state]
  if {$key ne ""} {
    if {![dict exists $ideal $key]} {
      error "view: $key has no counterpart at an ideal edge"
    }
    set n [expr {[dict exists $used $key] ? [dict get $used $key] : 0}]
    set values [dict get $ideal $key]
    if {$n >= [llength $values]} {
      error "view: $key has more values than at an ideal edge"
    }
    set line [lindex $values $n]
    dict set used $key [incr n]
    incr replaced
  }
  lappend out $line
  set pin [dict get $state pin]
  if {[regexp {^(\s*)direction : input;} $line -> indent] && $pin ne ""
      && [lsearch -exact $clocks $pin] < 0} {
    lappend out "${indent}max_transition : $view(input_slew);"
    incr limited
  }
}
dict for {key values} $ideal {
  if {![dict exists $used $key] || [dict get $used $key] != [llength $values]} {
    error "view: $key at an ideal edge has no counterpart in the view"
  }
}
set handle [open $::env(VIEW) w]
puts -nonewline $handle [join $out "\n"]
close $handle
file delete $ideal_view
puts "view: $limited inputs limited to $view(input_slew) ps, $replaced hold and removal values from an ideal edge"
if {$limited == 0 || $replaced == 0} {
  error "view: no input limited or no hold value taken"
}
