source [file dirname [info script]]/load.tcl

# ECO ON THE ROUTED DATABASE, FIRST ROUND
# Timing from the routed wires' own extraction, repair of slew, setup and
# hold, then legalisation and an incremental route (eco_round.tcl).

source [file dirname [info script]]/routed.tcl
source [file dirname [info script]]/eco_round.tcl
prepare_routed_timing

# The round routes again the nets of the cells near a changed one (scope
# "halo"); a level may set eco(route) to "all" in a file beside its settings
# (<level>_eco.tcl).
set eco(route) halo
set round_file [file rootname $::env(SETTINGS)]_eco.tcl
if {[file exists $round_file]} {
  puts "eco: round settings $round_file"
  source $round_file
}

# Nets that the resizer touches are estimated from placement; the others keep
# their extracted parasitics.
estimate_parasitics -placement
extract_routed $::env(STAGE_IN) [file rootname $::env(STAGE_OUT)]_before.spef
report_round "before the ECO (extracted)"
set before [eco_snapshot]

# REPAIR
global_route -start_incremental
eco_repair $eco(slew_margin) $eco(setup_margin) $eco(hold_margin)

eco_legalise $before
eco_route $before $eco(route)

# RESULT
save_stage
extract_routed $::env(STAGE_OUT) [file rootname $::env(STAGE_OUT)].spef
report_round "after the ECO (extracted)"
