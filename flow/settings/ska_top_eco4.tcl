# FOURTH ECO ROUND (eco2.tcl), TOP
# The round keeps the second and third rounds' constants and widens the
# setup margin. In the third round the repair brought the worst path to
# +30.4 ps on the global route's estimates and the extraction after it read
# -8.9 ps (run top-eco-grt3); in the second round the same gap was 58 ps.
# With 50 ps the repair covers the third round's gap of 39 ps.
source [file dirname [info script]]/ska_top_eco2.tcl
set round(setup_margin) 50
