# Register clock groups balanced against the mean arrival
# The tree balances clock gates as sinks, and the stage behind a gate (a line buffer's own buffer and
# its macro pin, or a bank spread over a long leaf) can land 20 ps or more off the other registers.
# Each leaf whose registers sit more than CLOCK_BALANCE_TOLERANCE off the mean gets the size of its
# driver, and then of the gate above it, that brings it nearest the mean; a leaf still early gets one
# buffer ahead of its driver. The registers behind the gates that port_clock.tcl moved up the tree are
# early on purpose and are left out, from the mean too.
set clock_balance_tolerance [expr {[info exists ::env(CLOCK_BALANCE_TOLERANCE)] ? $::env(CLOCK_BALANCE_TOLERANCE) : 6}]
set clock_balance_early [expr {[info exists ::port_clock_moved] ? $::port_clock_moved : {}}]

proc clock_balance_driver {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} { return {} }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $drivers]} { return {} }
    get_cells -of_objects [lindex $drivers 0]
}

proc clock_balance_is_gate {cell} { string match ICG* [get_property $cell ref_name] }

proc clock_balance_input {cell} {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] in {A CLK}} { return $pin }
    }
    return {}
}

# Same cell in other drives and in the LVT and RVT flavors
proc clock_balance_sizes {cell} {
    set ref [get_property $cell ref_name]
    if {[string match ICG* $ref]} {
        set names {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
    } elseif {[string match BUF* $ref]} {
        set names {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    } elseif {[string match INV* $ref]} {
        set names {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
    } else {
        return {}
    }
    set sizes {}
    foreach name $names {
        foreach flavor {R L} {
            set lib_cell [lindex [get_lib_cells -quiet */${name}_ASAP7_75t_$flavor] 0]
            if {[llength $lib_cell]} { lappend sizes $lib_cell }
        }
    }
    return $sizes
}

proc clock_balance_mean {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
    expr {$sum / [llength $pins]}
}

proc clock_balance_slew {pins} {
    tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max_rise }]
}

# The size of a cell that brings a leaf's registers nearest the target; the cell keeps its old size
# unless another is nearer. No size may take the slew at the registers over the tree's aim, or over
# what it was where the tree left it higher.
proc clock_balance_size {cell pins target} {
    set best_ref [get_lib_cells -of_objects $cell]
    set best [expr {abs([clock_balance_mean $pins] - $target)}]
    set slew_limit [expr {max($::env(CLOCK_BALANCE_MAX_SLEW), [clock_balance_slew $pins])}]
    foreach lib_cell [clock_balance_sizes $cell] {
        replace_cell $cell $lib_cell
        set offset [expr {abs([clock_balance_mean $pins] - $target)}]
        if {$offset < $best - 0.5 && [clock_balance_slew $pins] <= $slew_limit} {
            set best $offset
            set best_ref $lib_cell
        }
    }
    replace_cell $cell $best_ref
    return $best
}

# clock pins of the registers of clk, line buffers included, without gates and tiles
set clock_balance_leaves [dict create]
set clock_balance_pins {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    set cell [get_cells -of_objects $pin]
    if {[clock_balance_is_gate $cell] || [get_property $cell ref_name] eq "nlm_tile"} continue
    set driver [clock_balance_driver $pin]
    if {![llength $driver]} continue
    set above $driver
    if {![clock_balance_is_gate $driver]} {
        set above [clock_balance_driver [clock_balance_input $driver]]
    }
    if {[llength $above] && [get_full_name $above] in $clock_balance_early} continue
    dict lappend clock_balance_leaves [get_full_name $driver] $pin
    lappend clock_balance_pins $pin
}

set clock_balance_target [clock_balance_mean $clock_balance_pins]
set sized 0
set inserted 0
set touched {}
dict for {name pins} $clock_balance_leaves {
    set offset [expr {[clock_balance_mean $pins] - $clock_balance_target}]
    if {abs($offset) <= $clock_balance_tolerance} continue
    set driver [get_cells $name]
    set before [get_property $driver ref_name]
    set left [clock_balance_size $driver $pins $clock_balance_target]
    if {[get_property $driver ref_name] ne $before} { incr sized; lappend touched $driver }

    # the gate above a buffered leaf
    if {$left > $clock_balance_tolerance && ![clock_balance_is_gate $driver]} {
        set gate [clock_balance_driver [clock_balance_input $driver]]
        if {[llength $gate] && [clock_balance_is_gate $gate] && [llength [get_pins -quiet -of_objects \
                [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]] -filter "direction == input"]] == 1} {
            set before [get_property $gate ref_name]
            set left [clock_balance_size $gate $pins $clock_balance_target]
            if {[get_property $gate ref_name] ne $before} { incr sized; lappend touched $gate }
        }
    }

    puts [format "clock balance: %s, %d registers, %+.1f ps to %+.1f ps" $name [llength $pins] $offset \
        [expr {[clock_balance_mean $pins] - $clock_balance_target}]]

    # An early leaf gets a buffer ahead of its driver, kept only where it brings the leaf nearer.
    if {$left > $clock_balance_tolerance && [clock_balance_mean $pins] < $clock_balance_target} {
        set input [clock_balance_input $driver]
        set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0] -load_pins $input \
            -buffer_name clock_balance -net_name clock_balance]
        estimate_parasitics -placement
        set buffer [get_cells [$buffer getName]]
        set after [clock_balance_size $buffer $pins $clock_balance_target]
        if {$after < $left - 0.5} {
            incr inserted
            lappend touched $buffer
        } else {
            set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
            set net [[$inst findITerm A] getNet]
            set load [[[ord::get_db_block] findInst [get_full_name $driver]] findITerm [get_property $input lib_pin_name]]
            set old [$load getNet]
            $load disconnect
            $load connect $net
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $old
            estimate_parasitics -placement
        }
    }
}

# Branches
# Where every gate or leaf on one branch of the tree is late or early together, the branch's own buffer
# is sized, and the leaves that are still off are sized again.
set branches [dict create]
dict for {name pins} $clock_balance_leaves {
    set driver [get_cells $name]
    set above $driver
    if {![clock_balance_is_gate $driver]} {
        set gate [clock_balance_driver [clock_balance_input $driver]]
        if {[llength $gate] && [clock_balance_is_gate $gate]} { set above $gate }
    }
    set branch [clock_balance_driver [clock_balance_input $above]]
    if {![llength $branch] || ![regexp {^(BUF|INV)} [get_property $branch ref_name]]} continue
    dict lappend branches [get_full_name $branch] {*}$pins
}
dict for {name pins} $branches {
    set offset [expr {[clock_balance_mean $pins] - $clock_balance_target}]
    if {abs($offset) <= $clock_balance_tolerance} continue
    set branch [get_cells $name]
    set before [get_property $branch ref_name]
    clock_balance_size $branch $pins $clock_balance_target
    if {[get_property $branch ref_name] ne $before} { incr sized; lappend touched $branch }
    puts [format "clock balance: branch %s, %d registers, %+.1f ps to %+.1f ps" $name [llength $pins] $offset \
        [expr {[clock_balance_mean $pins] - $clock_balance_target}]]
}
dict for {name pins} $clock_balance_leaves {
    set offset [expr {[clock_balance_mean $pins] - $clock_balance_target}]
    if {abs($offset) <= $clock_balance_tolerance} continue
    set driver [get_cells $name]
    set before [get_property $driver ref_name]
    clock_balance_size $driver $pins $clock_balance_target
    if {[get_property $driver ref_name] ne $before} { incr sized; lappend touched $driver }
}

# Later repairs keep these cells as sized here.
if {[llength $touched]} { set_dont_touch $touched }
estimate_parasitics -placement
set spread {}
foreach pin $clock_balance_pins { lappend spread [get_property $pin arrival_max_rise] }
puts [format "clock balance: %d leaves, %d of them more than %.1f ps off the mean (%.1f ps), %d cells sized, %d buffers inserted; registers from %.1f to %.1f ps" \
    [dict size $clock_balance_leaves] \
    [llength [lmap {name pins} $clock_balance_leaves { if {abs([clock_balance_mean $pins] - $clock_balance_target) > $clock_balance_tolerance} { set name } else continue }]] \
    $clock_balance_tolerance $clock_balance_target $sized $inserted \
    [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]
