# TRIAL, NOT IN THE FLOW: the routed top timed with another slice view.
# Loads a top database with the slice view named by EXTRA_LIBS (one corner,
# CORNER), reads the flow's extraction of that database (SPEF), and prints
# the worst setup slack, the worst paths and the slew at the slices' input
# pins against BUDGET (ps). Run with openroad -exit from the repository.
source flow/scripts/load.tcl
source flow/scripts/routed.tcl
prepare_routed_timing
read_spef $::env(SPEF)
set budget $::env(BUDGET)

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {slew cap} -digits 1

# Slew at every data input pin of the slices.
set over 0
set bands {60 80 120 160 200}
foreach b $bands { set band($b) 0 }
set count 0
set worst 0.0
set worst_pin ""
foreach inst [get_cells u_slice*] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[string match *clk $name]} {
      continue
    }
    set slew [get_property $pin slew_max]
    incr count
    if {$slew > $budget} {
      incr over
    }
    foreach b $bands {
      if {$slew > $b} { incr band($b) }
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
  }
}
foreach b $bands { puts "slice inputs over $b ps: $band($b)" }
puts "slice inputs $count, over $budget ps: $over, worst [format %.1f $worst] ps at $worst_pin"
