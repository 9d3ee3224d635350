# TIMING OF A ROUTED DATABASE
# Propagated clocks and the constraints after the tree. Setup from the scan
# enable is left to sign-off in shift mode, as in the clock tree stage.
proc prepare_routed_timing {} {
  set ::clock_tree_built 1
  prepare_timing
  set_false_path -setup -from [get_ports scan_en]
  set_propagated_clock [all_clocks]
}

# PARASITICS OF A ROUTED DATABASE
# The routed wires are extracted in a session of their own (extract.tcl) and
# read here from SPEF. Extraction in a session leaves its RC network in the
# database: the router of that session then finds hundreds of thousands of
# false violations, and a database written after it has lost the router's
# patches (min-area faults at sign-off).
set ::routed_scripts [file dirname [info script]]
proc extract_routed {odb spef} {
  exec env STAGE_IN=$odb SPEF=$spef openroad -exit -no_init -no_splash \
    $::routed_scripts/extract.tcl >@ stdout 2>@ stderr
  foreach c $::corners {
    read_spef -corner $c $spef
  }
}
