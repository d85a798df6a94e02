# nlm_tile constraints (ps, fF)
# MODE is func or shift at sign-off. The layout flow leaves it unset and times function with scan_en
# free, so that the shift paths between flops get hold repair too.
source /opt/signoff/sdc.tcl
if {[info exists ::MODE]} {
    set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
} else {
    set mode flow
}

# clock
set period [expr {$mode eq "shift" ? 10000 : 833}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# mode
if {$mode eq "func"} {
    # scan_en is held low in function, so every flop takes its data input and the clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # scan_en is held high in shift, so every flop takes its scan input and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
}

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# boundary with the top
# The top takes 565 ps of each boundary path in function, so at 833 ps the tile keeps 268 ps. The flat
# timing of release 1.1 left 77.56 ps of setup at SS on the paths across the tile edges, so the split
# stands. In shift every port has the top's scan budget of 2.5 ns.
set tile_inputs [all_inputs -no_clocks]
set budget [expr {$mode eq "shift" ? 2500 : 565}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $budget $tile_inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# earliest input arrival
# The flat timing of release 1.1 at FF gives the earliest arrival at a tile input as 23.3 ps after the
# mean clock arrival at the tile's registers (strip_data[603] of u_tile5, as the difference between the
# flat and the tile's own hold slack through that pin; scan_in 27.1, cfg_ 30.9, rst_n 56.8, hold 63.3 ps,
# the same in shift). The minimum delay is that less 10 ps for the top's rebuild and the views, and it
# holds in both modes because hold does not depend on the period. scan_en is constant in both modes, so
# it keeps 0.
set earliest_input 13
set_input_delay {*}$outside -min $earliest_input $tile_inputs
set_input_delay {*}$outside -min 0 [get_ports scan_en]
