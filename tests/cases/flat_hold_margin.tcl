# expect: FAIL: hold u_slice2
set_clock_uncertainty -hold 200 [get_clocks core_clk]
