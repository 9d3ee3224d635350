source [file dirname [info script]]/load.tcl

set_thread_count $::env(ROUTE_THREADS)
file mkdir $::env(REPORTS)
set_routing_layers -signal [join $route(signal_layers) -] -clock [join $route(clock_layers) -]
detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -verbose 1
check_antennas
save_stage
