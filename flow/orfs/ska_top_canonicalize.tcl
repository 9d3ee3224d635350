# The slang front end gives the black-boxed slice a parameter named after a
# genvar of its body, which the netlist readers of OpenROAD refuse.
setparam -unset d t:ska_slice
