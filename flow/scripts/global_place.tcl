source [file dirname [info script]]/load.tcl

prepare_timing

# PLACEMENT
remove_buffers
buffer_ports
set block [ord::get_db_block]
# OUTPUTS OF ONE NET
# Once synthesis's port buffers are gone, outputs of equal value share one
# net, which buffer_ports leaves where it is tied. A netlist writes that as
# assignments between ports, and it joins those ports inside the level: the
# level above, which gives each port its own net, then reads a short. Each
# such output but the first gets a driver of its own, a tie cell where the net
# is tied and a buffer otherwise.
set split_ports 0
foreach net [$block getNets] {
  set outputs [lmap bterm [$net getBTerms] {
    expr {[$bterm getIoType] eq "OUTPUT" ? $bterm : [continue]}}]
  if {[llength $outputs] < 2} continue
  # The port that the net is named after keeps it.
  set outputs [lsort -command [list apply {{name a b} {
    expr {([$b getName] eq $name) - ([$a getName] eq $name)}}} [$net getName]] $outputs]
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set tie $iterm
    }
  }
  foreach bterm [lrange $outputs 1 end] {
    set port [$bterm getName]
    # Cell names carry no brackets: the sign-off's parasitics reader did not
    # match tie_mem_cmd_data[15] with its SPEF name (run slice-rebuild).
    set stem [string map {[ _ ] {}} $port]
    $bterm disconnect
    # Under the port's own name, the netlist needs no assignment.
    set own_net [odb::dbNet_create $block $port]
    if {$own_net eq "NULL"} { set own_net [odb::dbNet_create $block "${stem}_driven"] }
    $bterm connect $own_net
    if {$tie ne ""} {
      set master [[$tie getInst] getMaster]
      set inst [odb::dbInst_create $block $master "tie_${stem}"]
      [$inst findITerm [[$tie getMTerm] getName]] connect $own_net
    } else {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "buffer_${stem}"]
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $own_net
    }
    incr split_ports
  }
}
puts "outputs given a driver of their own: $split_ports"

global_placement -timing_driven -routability_driven -density $place(density)

# REPAIR
estimate_parasitics -placement
repair_design
global_connect
report_worst_slack -max
report_tns

save_stage
