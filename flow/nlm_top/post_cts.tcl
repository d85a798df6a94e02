# Repair after the clock tree, with the input ports' buffers kept
source [file join [file dirname [info script]] port_nets.tcl]
source [file join [file dirname [info script]] .. common post_cts.tcl]
