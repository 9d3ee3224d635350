source [file dirname [info script]]/load.tcl

set_thread_count $::env(ROUTE_THREADS)
file mkdir $::env(REPORTS)
detailed_route -output_drc $::env(REPORTS)/route_drc.rpt \
  -bottom_routing_layer [lindex $route(signal_layers) 0] \
  -top_routing_layer [lindex $route(signal_layers) 1] \
  -verbose 1
check_antennas
save_stage
