# Setup repair after global routing, with the input ports' buffers kept
source [file join [file dirname [info script]] .. common global_route_setup.tcl]
source [file join [file dirname [info script]] port_nets.tcl]
