source [file dirname [info script]]/load.tcl

# Writes the parasitics of a routed database to SPEF; the database is not
# written (routed.tcl says why).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
