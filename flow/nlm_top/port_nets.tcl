# Input ports' nets kept out of timing repair
# Buffer removal in the repair once joined a gate straight to color_tvalid after global routing, and
# once to mono_tvalid after the clock tree, past the port's buffer, which sign-off's port buffer check
# refuses. The nets of the input ports are left as they are while the repair runs; the buffers on
# them can still be sized.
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
