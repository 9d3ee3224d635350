source [file dirname [info script]]/load.tcl

set ::clock_tree_built 1
prepare_timing
# The functional constraints would hold the scan enable to one core_clk
# period. Its setup is timed at sign-off in shift mode, at ten times that
# period, so the flow leaves it out; hold from it is still repaired.
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]

# ROUTE
# The nets of the worst tenth of paths are routed first and kept to the
# layers of least resistance: the paths across the row of slices run up to
# 500 um. On the clock-stage database of trial top-pins-centre this route
# was 904,034 um long against 1,000,002 um without it, with 116 slew
# repairs against 454 (record 'Top: north ports packed at the centre').
proc route_all {report} {
  global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS)/$report -verbose \
    -critical_nets_percentage 10 -resistance_aware
  estimate_parasitics -global_routing
}
file mkdir $::env(REPORTS)
pin_access
route_all congestion.rpt

# REPAIR
# After each repair and its legalisation every net is routed again in
# full. On the same trial database timing read setup -42.1 ps and hold
# +6.1 ps on the first route, the same after the slew repair, and -397.1 ps
# and -123.8 ps once the repaired nets were routed incrementally; the
# incremental route after the timing repair also ended with overflow
# (GRT-0116) on the slice of slice-skew.
repair_design
detailed_placement
route_all congestion_design.rpt

# The top's repair keeps its buffers. With 64 of them removed the
# incremental route ended with overflow (GRT-0116).
repair_timing -setup -skip_last_gasp -repair_tns 100 -setup_margin $route(setup_margin) -skip_buffer_removal
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement
route_all congestion_timing.rpt
global_connect

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage
