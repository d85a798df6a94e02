# Floorplan hook: the dont-use list, then the pins
# The floorplan stage repairs timing before any other hook and without the dont-use list, so it would
# take barred cells and swap thresholds freely. The list is set here, ahead of that repair.
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] pins.tcl]
