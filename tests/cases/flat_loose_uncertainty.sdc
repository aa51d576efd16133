# Bad input for checks/flat.tcl: core_clk setup uncertainty of 20 ps, under
# the limit of 3% of the period
set_clock_uncertainty -setup 20 [get_clocks core_clk]
