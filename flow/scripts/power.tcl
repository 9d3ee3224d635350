source [file dirname [info script]]/load.tcl

source [file dirname [info script]]/$power(grid)
check_power_grid -net VDD
check_power_grid -net VSS

save_stage
