# Constraints of one level and mode, resolved on its final netlist and parasitics into one plain SDC

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}

set design [setting RESOLVE_DESIGN]
set mode [setting RESOLVE_MODE]
set corners [setting RESOLVE_CORNERS]
set out [setting RESOLVE_OUT]
set_thread_count [setting RESOLVE_THREADS]

# design
foreach lef [setting RESOLVE_LEFS] { read_lef $lef }
define_corners {*}$corners
foreach corner $corners {
    foreach library [setting RESOLVE_LIBS_$corner] { read_liberty -corner $corner $library }
}
read_verilog [setting RESOLVE_NETLIST]
link_design $design

# The parasitics come before the constraints, because the port budgets take their reference
# register from the propagated clock arrivals while the constraints are read.
read_spef [setting RESOLVE_SPEF]

# constraints as sign-off reads them
set ::MODE $mode
set ::env(MODE) $mode
set ::clock_tree_built 1
read_sdc [setting RESOLVE_SDC]
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $out.new

# Every command must stand on its own, so a source left in the file fails the run.
set handle [open $out.new]
set text [read $handle]
close $handle
if {[regexp -line {^\s*source\M} $text]} { error "$out.new still sources a file" }
if {![regexp -line {^create_clock } $text]} { error "$out.new holds no clock" }
set handle [open $out.new w]
puts $handle "# $design constraints in mode $mode, resolved from [setting RESOLVE_SDC_NAME] by verify/views/resolve_sdc.tcl"
puts $handle "# on the final netlist and parasitics with propagated clocks at [join $corners {, }]. Times in ps, loads in fF."
puts $handle "# Port delays count from the clock pin given as -reference_pin, a register near the mean clock arrival."
puts -nonewline $handle $text
close $handle
file rename -force $out.new $out
puts "resolved: $out"
