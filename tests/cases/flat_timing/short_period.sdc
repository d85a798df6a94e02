# Bad input for the flat timing check: the top's constraints with clk at 400 ps, far below what the layout meets
source [file join [file dirname [info script]] ../../../constraints/nlm_top.sdc]

# test only
create_clock -name clk -period 400 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
