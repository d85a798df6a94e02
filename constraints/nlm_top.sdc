# nlm_top constraints in ps and fF, for the modes func and shift and for the layout flow

source /opt/signoff/sdc.tcl

# The sign-off modes set MODE. Without it the layout flow gets the functional clocks with scan_en
# left free, so that shift paths see hold repair.
if {![info exists ::MODE]} {
    set ::MODE [expr {[info exists ::env(MODE)] ? $::env(MODE) : "flow"}]
}
if {$::MODE ni {func shift flow}} {
    error "nlm_top.sdc: unknown mode $::MODE"
}

# clocks
if {$::MODE eq "shift"} {
    set clk_period 10000
    set reg_clk_period 10000
} else {
    set clk_period 833
    set reg_clk_period 5000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The line buffers have a typical view only, so they get twice the derate of the other cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# test modes
if {$::MODE eq "func"} {
    # Function holds scan_en low, so every flop takes its D input and clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
    # Function holds scan_mode low, so the resets come through their synchronizers.
    set_case_analysis 0 [get_ports scan_mode]
} elseif {$::MODE eq "shift"} {
    # Shift holds scan_en high, so every flop takes its scan input and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
    # Shift holds scan_mode high, so the synchronized resets follow their pins.
    set_case_analysis 1 [get_ports scan_mode]
} else {
    # The layout flow times the functional reset path, as in function.
    set_case_analysis 0 [get_ports scan_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
set clk_edge [at_mean_arrival clk]
set reg_clk_edge [at_mean_arrival reg_clk]

proc port_budget {ports edge max} {
    set inputs [get_ports -quiet -filter "direction == input" $ports]
    set outputs [get_ports -quiet -filter "direction == output" $ports]
    if {[llength $inputs]} {
        set_input_delay {*}$edge -max $max $inputs
        set_input_delay {*}$edge -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$edge -max $max $outputs
        set_output_delay {*}$edge -min 0 $outputs
    }
}

# The reg_clk domain has a scan chain of its own on the last scan port pair.
set clk_scan_ports {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend clk_scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set reg_scan_ports {scan_in[15] scan_out[15]}
set register_ports {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}

if {$::MODE eq "shift"} {
    set reset_budget 2500
    set reg_reset_budget 2500
    port_budget {color_* mono_* disp_* luma_* scan_en scan_mode} $clk_edge 2500
    port_budget $clk_scan_ports $clk_edge 2500
    port_budget $register_ports $reg_clk_edge 2500
    port_budget $reg_scan_ports $reg_clk_edge 2500
} else {
    set reset_budget 470
    set reg_reset_budget 2000

    # streams
    port_budget color_* $clk_edge 376
    port_budget mono_* $clk_edge 424
    port_budget disp_* $clk_edge 471
    port_budget luma_* $clk_edge 376

    # register port
    port_budget $register_ports $reg_clk_edge 2000

    # test ports
    port_budget {scan_en scan_mode} $clk_edge 470
    port_budget $clk_scan_ports $clk_edge 470
    port_budget $reg_scan_ports $reg_clk_edge 470
}

# resets
port_budget rst_n $clk_edge $reset_budget
port_budget reg_rst_n $reg_clk_edge $reg_reset_budget

if {$::MODE eq "flow"} {
    # In the layout flow scan_en only changes at the pace of the shift clock, so it gets what shift
    # mode leaves it (10 ns less the 2.5 ns port budget) rather than an 833 ps check, which would
    # buffer its ten thousand loads for speed.
    set_max_delay 7500 -from [get_ports scan_en]

    # Scan inputs keep the functional check, since sign-off times the flops' SI pins in function too.
    # Under a 7.5 ns bound their hold buffers grew until the paths from scan_in missed 833 ps.
}

# Clock-domain crossings
# clk and reg_clk are asynchronous, and the register port and the two resets are the only paths between
# them and from the reset pins. Each crossing keeps a bound of one clk period at most and no hold check. The
# held request is copied into clk at least two clk cycles after it was launched, and the held read data
# read in reg_clk at least two reg_clk cycles after, so the bound leaves a full period of margin both ways.
set crossing_bound $clk_period
# The request's and the acknowledge's wires into their synchronizers are bounded more tightly. The clk side
# raises ack four clk cycles after the cycle that catches the request, so ack reaches reg_clk in time for
# the third reg_clk edge after the one that raised the request (reg_ack then rises at the access's 5th
# reg_clk edge) only while both wires together take less than one reg_clk period less five clk periods,
# 835 ps in func. Each gets 350 ps, which leaves 135 ps of that.
set sync_bound 350
if {$::MODE eq "shift"} {
    set sync_bound $crossing_bound
}
set request_sync [get_pins u_reg_port.u_request_sync.first_q*/D]
set held_request [get_cells {u_reg_port.hold_write* u_reg_port.hold_addr* u_reg_port.hold_wdata*}]
set ack_sync [get_pins u_reg_port.u_ack_sync.first_q*/D]
set held_read_data [get_cells u_reg_port.read_data*]

# The request enters clk through a two-flop synchronizer, so only a bound on its wire applies.
set_max_delay $sync_bound -ignore_clock_latency -from [get_clocks reg_clk] -to $request_sync
# The synchronizer's first stage may go metastable, so its hold check means nothing.
set_false_path -hold -from [get_clocks reg_clk] -to $request_sync

# Address, write data and direction stay in reg_clk from request high until the returned ack falls, and
# only their copy in clk reads them, in the first cycle in which the synchronized request is high.
set_max_delay $crossing_bound -ignore_clock_latency -from $held_request -to [get_clocks clk]
# The held request cannot change while clk copies it, so it has no hold check.
set_false_path -hold -from $held_request -to [get_clocks clk]

# The acknowledge enters reg_clk through a two-flop synchronizer, so only a bound on its wire applies.
set_max_delay $sync_bound -ignore_clock_latency -from [get_clocks clk] -to $ack_sync
# The synchronizer's first stage may go metastable, so its hold check means nothing.
set_false_path -hold -from [get_clocks clk] -to $ack_sync

# Read data stay in clk from the acknowledge until the request falls.
set_max_delay $crossing_bound -ignore_clock_latency -from $held_read_data -to [get_clocks reg_clk]
# The held read data cannot change while reg_clk reads them, so they have no hold check.
set_false_path -hold -from $held_read_data -to [get_clocks reg_clk]

# The reset pins are asynchronous and each enters its domain through a synchronizer. Their bound is one
# period of that domain beyond the port budget, since the budget counts from the mean clock arrival.
set reset_sync [get_pins u_reset_sync.u_sync.first_q*/D]
set reg_reset_sync [get_pins u_reg_port.u_reg_reset_sync.first_q*/D]
set reset_bound [expr {$reset_budget + $clk_period}]
set reg_reset_bound [expr {$reg_reset_budget + $reg_clk_period}]

# rst_n reaches the clk domain only through its synchronizer. The sign-off modes bound that wire by a
# period beyond the port budget. The layout flow and synthesis time it as a plain input path in one
# period instead, which is stricter: synthesis leaves a register's enable as a multiplexer, with no clock
# gate, where a bound in place of the setup check starts at a pin that reaches the enable, and rst_n
# reaches every enable behind a synchronous reset through the scan-mode bypass, which case analysis
# holds off.
if {$::MODE ne "flow"} {
    set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n] -to $reset_sync
}
# rst_n is asynchronous, so its synchronizer input has no hold check.
set_false_path -hold -from [get_ports rst_n] -to $reset_sync

# reg_rst_n reaches the reg_clk domain only through its synchronizer.
set_max_delay $reg_reset_bound -ignore_clock_latency -from [get_ports reg_rst_n] -to $reg_reset_sync
# reg_rst_n is asynchronous, so its synchronizer input has no hold check.
set_false_path -hold -from [get_ports reg_rst_n] -to $reg_reset_sync
