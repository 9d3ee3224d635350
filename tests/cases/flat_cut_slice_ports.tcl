# expect: MISSING: in_setup u_slice3
set_false_path -through [get_pins u_slice3/*]
