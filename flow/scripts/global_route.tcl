source [file dirname [info script]]/load.tcl

set ::clock_tree_built 1
prepare_timing
# The functional constraints would hold the scan enable to one core_clk
# period. Its setup is timed at sign-off in shift mode, at ten times that
# period, so the flow leaves it out; hold from it is still repaired.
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
repair_timing -setup -skip_last_gasp -repair_tns 100 -setup_margin $route(setup_margin)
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
