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

write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $::env(VIEW)
