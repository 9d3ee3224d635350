source [file dirname [info script]]/load.tcl

prepare_timing

# LEGALISATION AND REPAIR
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage
