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

read_sdc $view_sdc
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $::env(VIEW)
