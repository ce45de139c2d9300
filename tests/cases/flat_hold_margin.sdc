# Core clock with 30 ps of hold uncertainty, 22 ps over the specification's
set_clock_uncertainty -hold 30 [get_clocks core_clk]
