# Scan chains in the order of the clock tree's leaves, once the tree is built
# The chains were stitched by location before the tree, so a hop between neighbours often runs from a
# flop clocked early to one clocked late, and hold repair pads it against that skew. Each chain keeps its
# last item, its first item is the flop clocked earliest near its scan_in port, and its middle is put in
# the order in which a walk down the tree meets the leaf nets. The walk takes the branches that the clock
# reaches last first, so that a hop mostly runs from a later clock to an earlier one or stays on one leaf net.
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# clock arrival at each register and hardened block, by instance name
set ::scan_order_arrival [dict create]
# The timer names instances without the escapes that the database keeps, so the database's name is the key.
foreach pin [all_registers -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL"} { dict set ::scan_order_arrival [$inst getName] [get_property $pin arrival_max_rise] }
}

# A cell that passes the clock on: a buffer, an inverter or a clock gate
proc scan_order_clock_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm SI] ne "NULL"} { return 0 }
    if {[$master findMTerm GCLK] ne "NULL"} { return 1 }
    return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]
}

proc scan_order_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc scan_order_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# The net that a leaf net comes from, up through the clock cells
proc scan_order_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [scan_order_driver $net]
        if {$driver eq "NULL" || ![scan_order_clock_cell $driver]} break
        set input NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { set input [$iterm getNet] }
        }
        if {$input eq "NULL"} break
        set net $input
    }
    return $net
}

proc scan_order_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The nets that the clock cells on a net drive
proc scan_order_branches {net} {
    set branches {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![scan_order_clock_cell $inst]} continue
        set output [scan_order_output $inst]
        if {$output ne "NULL"} { lappend branches $output }
    }
    return $branches
}

# Sum and count of the chain items' clock arrivals below a net
proc scan_order_subtree {net} {
    upvar #0 scan_order_leaf_sum leaf_sum scan_order_leaf_count leaf_count scan_order_mean mean
    set id [$net getId]
    if {[info exists mean($id)]} { return [list 0.0 0] }
    set sum [expr {[info exists leaf_sum($id)] ? $leaf_sum($id) : 0.0}]
    set count [expr {[info exists leaf_count($id)] ? $leaf_count($id) : 0}]
    set mean($id) {}
    foreach branch [scan_order_branches $net] {
        lassign [scan_order_subtree $branch] branch_sum branch_count
        set sum [expr {$sum + $branch_sum}]
        incr count $branch_count
    }
    set mean($id) [expr {$count ? $sum / $count : -1.0}]
    list $sum $count
}

# Pre-order walk of the clock network below a net, latest branch first; each net gets its place in it.
proc scan_order_walk {net} {
    upvar #0 scan_order_rank rank scan_order_mean mean
    if {[info exists rank([$net getId])]} return
    set rank([$net getId]) [array size rank]
    set branches [lmap branch [scan_order_branches $net] { list $mean([$branch getId]) $branch }]
    foreach branch [lsort -real -decreasing -index 0 $branches] {
        scan_order_walk [lindex $branch 1]
    }
}

# The scan inputs that a net reaches through buffers, and whether it reaches a scan_out port
proc scan_order_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || ([[$inst getMaster] isBlock] && [string match {scan_in*} $pin])} {
            lappend found $iterm
        } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set output [scan_order_output $inst]
            if {$output ne "NULL"} { lappend found {*}[scan_order_loads $output] }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out*} [$bterm getName]]} { lappend found [$bterm getName] }
    }
    return $found
}

# chain items: {sink iterm, source net, leaf net, x, y, clock arrival}
proc scan_order_item {sink} {
    set inst [$sink getInst]
    if {[[$inst getMaster] isBlock]} {
        regexp {scan_in\[(\d+)\]} [[$sink getMTerm] getName] -> index
        set source [[$inst findITerm "scan_out\[$index\]"] getNet]
        set clock [$inst findITerm clk]
        set box [$sink getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    } else {
        set source [[$inst findITerm QN] getNet]
        set clock [$inst findITerm CLK]
        lassign [scan_order_center $inst] x y
        if {![dict exists $::scan_order_arrival [$inst getName]]} { error "scan order: no clock arrival at [$inst getName]" }
        set arrival [dict get $::scan_order_arrival [$inst getName]]
    }
    list $sink $source [$clock getNet] $x $y $arrival
}

proc scan_order_distance {a b} {
    expr {abs([lindex $a 3] - [lindex $b 3]) + abs([lindex $a 4] - [lindex $b 4])}
}

# Items of one leaf net, each next the nearest one left, starting from the item nearest to where the chain stands
proc scan_order_nearest {from items} {
    set order {}
    while {[llength $items]} {
        set best 0
        set best_distance -1
        for {set index 0} {$index < [llength $items]} {incr index} {
            set distance [scan_order_distance $from [lindex $items $index]]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        set from [lindex $items $best]
        lappend order $from
        set items [lreplace $items $best $best]
    }
    return $order
}

# hop length in DBU, hops on one leaf net, and hops into a clock later by more than 5 ps
proc scan_order_measure {items} {
    set length 0
    set same 0
    set later 0
    for {set index 1} {$index < [llength $items]} {incr index} {
        set from [lindex $items $index-1]
        set to [lindex $items $index]
        set length [expr {$length + [scan_order_distance $from $to]}]
        if {[[lindex $from 2] getId] == [[lindex $to 2] getId]} { incr same }
        if {[lindex $to 5] > [lindex $from 5] + 5.0} { incr later }
    }
    list $length $same $later
}

# chains, from each scan_in port to its scan_out port
set chains {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set items {}
    set loads [scan_order_loads [$bterm getNet]]
    while {[llength $loads] == 1 && ![string match {scan_out*} [lindex $loads 0]]} {
        set item [scan_order_item [lindex $loads 0]]
        lappend items $item
        if {[llength $items] > 100000} { error "scan order: chain $index does not end" }
        set loads [scan_order_loads [lindex $item 1]]
    }
    if {$loads ne [list "scan_out\[$index\]"]} {
        error "scan order: chain $index ends at {$loads} after [llength $items] items, not at scan_out\[$index\]"
    }
    dict set chains $index $items
}
if {![dict size $chains]} { error "scan order: no chains" }

# the clock network from every port that a leaf net comes from, with the mean arrival below each net
array unset ::scan_order_leaf_sum
array unset ::scan_order_leaf_count
array unset ::scan_order_mean
array unset ::scan_order_rank
set roots {}
dict for {index items} $chains {
    foreach item $items {
        set net [lindex $item 2]
        set id [$net getId]
        if {![info exists ::scan_order_leaf_sum($id)]} {
            set ::scan_order_leaf_sum($id) 0.0
            set ::scan_order_leaf_count($id) 0
        }
        set ::scan_order_leaf_sum($id) [expr {$::scan_order_leaf_sum($id) + [lindex $item 5]}]
        incr ::scan_order_leaf_count($id)
        set net [scan_order_root $net]
        dict set roots [$net getId] $net
    }
}
foreach net [dict values $roots] { scan_order_subtree $net }
foreach net [dict values $roots] { scan_order_walk $net }

# first items
# The scan_in ports' data count from the mean clock arrival, and the timer gives a port's path no credit for
# the clock path that it shares with the flop, so the hold check of the first hop sets the port's early
# arrival against the first flop's late one. Each chain therefore starts at the flop with the earliest clock
# within 100 um of its port, taken from any chain of the same clock, and that chain takes the old first item
# in its place. The last items stay, and so do synchronizers' first stages, tiles and chains of fewer than
# four items. Only a level that sets SCAN_FIRST_NEAR_PORT does this: the tile keeps the chains of its
# release 1.2.1 layout.
set radius [expr {100.0 * $micron}]
set original $chains
set first_before {}
set first_after {}
set first_near_port [expr {[info exists ::env(SCAN_FIRST_NEAR_PORT)] && $::env(SCAN_FIRST_NEAR_PORT)}]
dict for {index items} $chains {
    if {!$first_near_port || [llength $items] < 4} continue
    set port [lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0]
    set box [$port getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set root [[scan_order_root [lindex $items 0 2]] getId]
    set best {}
    dict for {other others} $chains {
        if {[llength $others] < 4} continue
        for {set position 0} {$position < [llength $others] - 1} {incr position} {
            if {$position == 0 && $other != $index} continue
            set item [lindex $others $position]
            set inst [[lindex $item 0] getInst]
            if {[[$inst getMaster] isBlock] || [string match *sync*first_q* [$inst getName]]} continue
            set distance [expr {abs([lindex $item 3] - $port_x) + abs([lindex $item 4] - $port_y)}]
            if {$distance > $radius || [[scan_order_root [lindex $item 2]] getId] != $root} continue
            set key [list [lindex $item 5] $distance]
            if {![llength $best] || [lindex $key 0] < [lindex $best 0 0] ||
                ([lindex $key 0] == [lindex $best 0 0] && [lindex $key 1] < [lindex $best 0 1])} {
                set best [list $key $other $position]
            }
        }
    }
    lappend first_before [lindex $items 0 5]
    if {![llength $best]} {
        lappend first_after [lindex $items 0 5]
        continue
    }
    lassign $best key other position
    set head [lindex $items 0]
    set chosen [lindex [dict get $chains $other] $position]
    dict set chains $index [lreplace [dict get $chains $index] 0 0 $chosen]
    dict set chains $other [lreplace [dict get $chains $other] $position $position $head]
    lappend first_after [lindex $chosen 5]
}

# new order and stitching
set port_nets [dict map {index items} $original { [lindex $items 0 0] getNet }]
set before {0 0 0}
set after {0 0 0}
set hops 0
set vacated {}
dict for {index items} $chains {
    if {[llength $items] < 4} continue
    # The first item takes the scan input that the chain's old first item had from its port.
    set port_net [dict get $port_nets $index]
    set groups {}
    foreach item [lrange $items 1 end-1] {
        dict lappend groups $::scan_order_rank([[lindex $item 2] getId]) $item
    }
    set order [list [lindex $items 0]]
    foreach key [lsort -integer [dict keys $groups]] {
        lappend order {*}[scan_order_nearest [lindex $order end] [dict get $groups $key]]
    }
    lappend order [lindex $items end]
    incr hops [expr {[llength $items] - 1}]
    set before [lmap total $before value [scan_order_measure [dict get $original $index]] { expr {$total + $value} }]
    set after [lmap total $after value [scan_order_measure $order] { expr {$total + $value} }]

    # The last item keeps its scan output; every scan input moves to the output of the item now ahead of
    # it, and the first one to the port's net.
    for {set position 0} {$position < [llength $order]} {incr position} {
        set sink [lindex $order $position 0]
        set source [expr {$position ? [lindex $order $position-1 1] : $port_net}]
        set old [$sink getNet]
        if {$old eq $source} continue
        lappend vacated [$old getName]
        $sink disconnect
        $sink connect $source
    }
}

# Buffers that only led to a scan input that moved away drive nothing now.
set pruned 0
foreach name [lsort -unique $vacated] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    while {[$net getITermCount] == 1 && ![llength [$net getBTerms]]} {
        set driver [scan_order_driver $net]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr pruned
        if {$input eq "NULL"} break
        set net $input
    }
}
puts [format "scan order: %d chains, %d hops; on one leaf net %d before and %d after; into a later clock %d before and %d after; length %.0f um before and %.0f after; %d buffers without loads removed" \
    [dict size $chains] $hops [lindex $before 1] [lindex $after 1] [lindex $before 2] [lindex $after 2] \
    [expr {[lindex $before 0] / $micron}] [expr {[lindex $after 0] / $micron}] $pruned]
if {[llength $first_before]} {
    puts [format "scan order: first items clocked at %.1f to %.1f ps before, %.1f to %.1f ps after" \
        [tcl::mathfunc::min {*}$first_before] [tcl::mathfunc::max {*}$first_before] \
        [tcl::mathfunc::min {*}$first_after] [tcl::mathfunc::max {*}$first_after]]
}
