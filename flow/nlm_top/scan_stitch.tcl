# Scan chains of nlm_top by location, after the first global placement

set block [ord::get_db_block]

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc join_input {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

# The port that clocks a pin, found back through buffers, inverters and clock gates.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL"} break
        set source [$driver findITerm CLK]
        if {$source eq "NULL"} {
            set source [$driver findITerm A]
        }
        if {$source eq "NULL"} break
        set net [$source getNet]
    }
    return ""
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Takes the clk flop nearest to a port out of the chain items.
proc nearest_flop {port_name} {
    upvar clk_items clk_items
    set port [[lindex [[[ord::get_db_block] findBTerm $port_name] getBPins] 0] getBBox]
    set best -1
    set best_distance 0
    for {set index 0} {$index < [llength $clk_items]} {incr index} {
        lassign [lindex $clk_items $index] x y weight kind inst
        if {$kind ne "flop" || [string match *sync*first_q* [$inst getName]]} continue
        set distance [expr {abs($x - [$port xCenter]) + abs($y - [$port yCenter])}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    set item [lindex $clk_items $best]
    set clk_items [lreplace $clk_items $best $best]
    return $item
}

# chain items by clock domain: {x y weight kind object index}
# A chain keeps to one clock domain, and the reg_clk flops form the last chain alone. A tile's own
# chain counts as TILE_CHAIN_FLOPS flops.
set clk_items {}
set reg_items {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "nlm_tile"} {
        for {set chain 0} {$chain < 4} {incr chain} {
            set pin [[$inst findITerm "scan_in\[$chain\]"] getBBox]
            lappend clk_items [list [$pin xCenter] [$pin yCenter] $::env(TILE_CHAIN_FLOPS) tile $inst $chain]
        }
        continue
    }
    if {[$master findMTerm SI] eq "NULL"} continue
    lassign [location $inst] x y
    switch [clock_port [$inst findITerm CLK]] {
        clk { lappend clk_items [list $x $y 1 flop $inst 0] }
        reg_clk { lappend reg_items [list $x $y 1 flop $inst 0] }
        default { error "scan: [$inst getName] is clocked by neither clk nor reg_clk" }
    }
}

set chain_count 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} {
        incr chain_count
    }
}

# first and last flops of each clk chain
# In function the last flop drives its scan_out port within the port budget, and a tile's scan_in has
# a setup time of its own, so a clk chain starts and ends with the flops nearest to its ports.
set clk_chains [expr {$chain_count - 1}]
set heads {}
set tails {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    lappend heads [nearest_flop "scan_in\[$chain\]"]
    lappend tails [nearest_flop "scan_out\[$chain\]"]
}

# stripes of equal length for the clk chains, west to east
# The tiles' chains are shared out first, two or three to a stripe in order of x, and the top's own flops
# then fill each stripe up to its share of the total, also in order of x. A chain runs north through the
# west half of its stripe and back south through the east half.
set tile_items {}
set flop_items {}
set total 0
foreach item $clk_items {
    if {[lindex $item 3] eq "tile"} {
        lappend tile_items $item
    } else {
        lappend flop_items $item
    }
    incr total [lindex $item 2]
}
set tile_items [lsort -integer -index 0 $tile_items]
set flop_items [lsort -integer -index 0 $flop_items]
set target [expr {double($total) / $clk_chains}]
set stripes {}
set filled 0
set next_tile 0
set next_flop 0
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set last_tile [expr {($chain + 1) * [llength $tile_items] / $clk_chains}]
    set stripe [lrange $tile_items $next_tile [expr {$last_tile - 1}]]
    set next_tile $last_tile
    foreach item $stripe {
        incr filled [lindex $item 2]
    }
    while {$next_flop < [llength $flop_items] && ($chain == $clk_chains - 1 || $filled < $target * ($chain + 1))} {
        lappend stripe [lindex $flop_items $next_flop]
        incr next_flop
        incr filled
    }
    lappend stripes [lsort -integer -index 0 $stripe]
}
lappend stripes [lsort -integer -index 0 $reg_items]
if {[llength $stripes] != $chain_count} {
    error "scan: [llength $stripes] stripes for $chain_count chains"
}

# stitching
set buffer_master [[ord::get_db] findMaster $::env(SCAN_BUFFER_CELL)]
foreach mterm [$buffer_master getMTerms] {
    switch [$mterm getIoType] {
        INPUT { set buffer_in [$mterm getName] }
        OUTPUT { set buffer_out [$mterm getName] }
    }
}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set stripe [lindex $stripes $chain]
    set middle [expr {[llength $stripe] / 2}]
    set order [concat \
        [lsort -integer -index 1 [lrange $stripe 0 [expr {$middle - 1}]]] \
        [lsort -integer -decreasing -index 1 [lrange $stripe $middle end]]]

    # A clk chain starts and ends near its ports, and never ends on a synchronizer's first stage.
    if {$chain < $clk_chains} {
        set order [concat [list [lindex $heads $chain]] $order [list [lindex $tails $chain]]]
    }
    set last [lindex $order end]
    if {[string match *sync*first_q* [[lindex $last 4] getName]]} {
        set order [concat [lrange $order 0 end-2] [list $last [lindex $order end-1]]]
    }

    set previous [port_net "scan_in\[$chain\]"]
    set length 0
    foreach item $order {
        lassign $item x y weight kind inst index
        if {$kind eq "tile"} {
            join_input $inst "scan_in\[$index\]" $previous
            set previous [output_net $inst "scan_out\[$index\]"]
        } else {
            join_input $inst SI $previous
            set previous [output_net $inst QN]
        }
        incr length $weight
    }

    # The chain reaches scan_out through a buffer of its own, on a net of the port's own: in the RTL
    # every scan output shares the one constant net. That net keeps its other loads (the line buffers'
    # unused write bits) and may carry the port's name, which a netlist would read as a second driver
    # of the port, so it is renamed.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set constant [$port getNet]
    $port disconnect
    if {$constant ne "NULL" && [$constant getName] eq [$port getName]} {
        $constant rename "scan_constant_$chain"
    }
    set output [odb::dbNet_create $block "scan_out_net_$chain"]
    $port connect $output
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm $buffer_in] connect $previous
    [$buffer findITerm $buffer_out] connect $output
    $buffer setLocation {*}[location [lindex $order end 4]]
    $buffer setPlacementStatus PLACED
    lappend lengths $length
}

# Tie cells that drove the tiles' scan inputs or the scan outputs are left without loads.
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_TIELOW CORE_TIEHIGH}} continue
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net ne "NULL" && ([$net getITermCount] > 1 || [llength [$net getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
    incr removed
}
global_connect
puts "scan: $chain_count chains stitched, lengths $lengths; $removed unloaded tie cells removed"
