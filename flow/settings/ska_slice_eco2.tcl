# SECOND ECO ROUND (eco2.tcl), SLICE
# The first round's repair read +3.0 ps on its estimates and the extraction
# after it -17.8 ps (run slice-margin): the round's setup margin covers that
# gap. The clock leaves are left alone, since a split leaf moved its
# siblings' arrival and cost setup (record 'Slice: second ECO round with
# split clock leaves').
set round(setup_margin) 25
set round(hold_margin)  10
set round(slew_margin)  10
set round(clock_slew)   0
# Every signal net is routed again, as in the first round.
set round(route)        all
