# SLICE VIEW
# Input constraints in the view are scalars, written for one edge at each
# input. The view is written for an edge of view(input_slew) ps, and gives
# every data input that edge as its max_transition, so that the level above
# is held to it. At 60 and 120 ps the setup constraints rose by 16.1 and
# 26.6 ps on average over those for an ideal edge (run slice-view-slew).
set view(input_slew) 80
