# Setup repair after global routing, with the input ports' buffers kept
# The common setup holds the repair to setup. Its buffer removal once joined a gate straight to
# color_tvalid beside the port's buffer, which sign-off's port buffer check refuses, so the nets of
# the input ports are left as they are while it runs. The port buffers can still be sized.
source [file join [file dirname [info script]] .. common global_route_setup.tcl]

rename repair_timing_helper repair_timing_helper_ports
proc repair_timing_helper {args} {
    set port_nets {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend port_nets $net
        }
    }
    repair_timing_helper_ports {*}$args
    foreach net $port_nets { $net setDoNotTouch 0 }
}
