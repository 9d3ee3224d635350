# USEFUL SKEW (clock_skew.tcl), SLICE
# The aligned registers launch the cycle 7 path through a clock gate, about
# 43 ps after the registers that capture it, while their own inputs had 24.8
# ps of setup slack at sign-off (run slice-margin-signoff). Moves stop when
# the worst setup slack reaches the target (ps), after max_moves cells, or
# when no move of the clock cells on the worst paths helps.
set skew(target)     5.0
set skew(max_moves)  40
set skew(paths)      20
set skew(hold_floor) 5.0
# Clock cells tried above each register: the leaf, the buffers above it and
# a clock gate.
set skew(levels)     4
# The cells of the worst path move to a faster flavour only while the SLVT
# share stays under this (the limit is 28%; the Vt stage leaves 27%).
set skew(max_share)  0.275
