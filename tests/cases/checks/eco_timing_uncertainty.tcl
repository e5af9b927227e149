set_clock_uncertainty -setup 300 [all_clocks]
