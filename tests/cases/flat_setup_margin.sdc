# Core clock with 900 ps of setup uncertainty, which no layout meets
set_clock_uncertainty -setup 900 [get_clocks core_clk]
