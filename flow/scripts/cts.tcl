source [file dirname [info script]]/load.tcl

prepare_timing
# Clock wires are estimated on M5, where the tree runs, rather than at the
# platform's average of all layers.
set_wire_rc -clock -layer M5

source [file dirname [info script]]/clocks.tcl

# A level may name registers to be clocked late (<level>_cts.tcl).
set cts(late_registers) {}
set cts_file [file rootname $::env(SETTINGS)]_cts.tcl
if {[file exists $cts_file]} {
  puts "cts: settings $cts_file"
  source $cts_file
}
set detached [detach_macro_clocks $macros(master) $cts(macro_clock_pin)]

# TREE
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
  -sink_clustering_enable -sink_clustering_size $cts(cluster_size) \
  -sink_clustering_max_diameter $cts(cluster_diameter)

attach_macro_clocks $detached

# CONSTRAINTS AFTER THE TREE
# The budgets now count from the built tree's mean arrival.
set ::clock_tree_built 1
prepare_timing
# The functional constraints would hold the scan enable to one core_clk
# period. Its setup is timed at sign-off in shift mode, at ten times that
# period, so the flow leaves it out; hold from it is still repaired.
set_false_path -setup -from [get_ports scan_en]
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
if {[llength $cts(late_registers)]} {
  delay_register_clocks $cts(late_registers) $cts(late_buffer)
}
estimate_parasitics -placement

# REPAIR
repair_clock_nets

upsize_slow_clock_drivers $cts(clock_slew_target)
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -repair_tns 100 -setup_margin $cts(setup_margin)
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_clock_min_period

save_stage
