# Bad input for flow/common/ci_checks.tcl: the outputs have no delay, so they are unconstrained endpoints
source /opt/signoff/sdc.tcl
create_clock -name clk -period 941 [get_ports clk]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 565 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
