source [file dirname [info script]]/load.tcl

# FILL
# Filler and decap cells of every flavour in use close the rows.
set fill {}
foreach flavour $::env(VT) {
  set tag [string map {SLVT SL LVT L RVT R} $flavour]
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} {
    lappend fill ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fill
global_connect
check_placement -verbose

# OUTPUTS
set out [file rootname $::env(STAGE_OUT)]
save_stage
write_def $out.def
write_verilog $out.v
