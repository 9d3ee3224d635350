source [file dirname [info script]]/load.tcl

prepare_timing

# PLACEMENT
remove_buffers
buffer_ports
global_placement -timing_driven -routability_driven -density $place(density)

# REPAIR
estimate_parasitics -placement
repair_design
global_connect
report_worst_slack -max
report_tns

save_stage
