# Port budgets, scan order and stream input clocks against the built tree, then setup and hold repair
# The constraints are read again once the tree exists, so that port delays count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

source [file join [file dirname [info script]] scan_order.tcl]
if {[info exists ::env(PORT_CLOCK_TCL)]} {
    source $::env(PORT_CLOCK_TCL)
}
if {[info exists ::env(CLOCK_BALANCE_TCL)]} {
    source $::env(CLOCK_BALANCE_TCL)
}
estimate_parasitics -placement

# This is the one hold repair of the flow, on propagated clocks with the margin of HOLD_SLACK_MARGIN.
# The repair after global routing keeps to setup (global_route_setup.tcl).
repair_timing_helper
detailed_placement
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
