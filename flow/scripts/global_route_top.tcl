source [file dirname [info script]]/load.tcl

set ::clock_tree_built 1
prepare_timing
# Setup from the scan enable matters only in shift mode, whose period is ten
# times the functional one and which the shift constraints time.
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]

# ROUTE
file mkdir $::env(REPORTS)
pin_access
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS)/congestion.rpt -verbose
estimate_parasitics -global_routing

# REPAIR
# Each repair is legalised and its nets routed again incrementally, as the
# router's own flow does.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_design.rpt

estimate_parasitics -global_routing
# The top's repair keeps its buffers. With 64 of them removed the
# incremental route ended with overflow (GRT-0116), and a full route after
# the repair read setup -129.0 ps and hold -55.8 ps on new routes.
repair_timing -setup -skip_last_gasp -repair_tns 100 -setup_margin $route(setup_margin) -skip_buffer_removal
repair_timing -hold -hold_margin $cts(hold_margin)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_timing.rpt
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage
