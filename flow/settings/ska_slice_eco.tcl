# FIRST ECO ROUND (eco.tcl), SLICE
# The round routes every signal net again along its guides. With the halo
# scope its detailed route stopped in its second pass with DRT-1231, no
# access point on a scan input pin of a flop whose net the round had not
# changed (run slice-repair), though a pin access run on the same legalised
# database found an access point on every pin.
set eco(route) all
