# Scan chains by location, after the first global placement
# The scan flops are cut into as many vertical stripes as there are scan_in ports, west to east, with equal
# counts. Each chain runs north through the west half of its stripe and back south through the east half,
# so it starts and ends near the south edge, where its ports are.
set block [ord::get_db_block]

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# Removes tie cells and buffers that drive nothing, as the old scan_out drivers do once the chains end there.
proc prune_unloaded_drivers {block} {
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![regexp {^(TIE|BUF)} [$master getName]]} continue
            set net [output_net $inst]
            if {$net ne "NULL" && ([llength [$net getBTerms]] || [$net getITermCount] > 1)} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL" && [$net getITermCount] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
            incr removed
        }
    }
}

# scan flops, west to east
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
}
set flops [lsort -integer -index 0 $flops]

set chain_count 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]]} { incr chain_count }
}
if {$chain_count == 0 || [llength $flops] < 2 * $chain_count} {
    error "scan: [llength $flops] flops for $chain_count chains"
}

# stitching
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * [llength $flops] / $chain_count}]
    set last [expr {($chain + 1) * [llength $flops] / $chain_count - 1}]
    set stripe [lrange $flops $first $last]
    set middle [expr {[llength $stripe] / 2}]
    set order [concat \
        [lsort -integer -index 1 [lrange $stripe 0 [expr {$middle - 1}]]] \
        [lsort -integer -decreasing -index 1 [lrange $stripe $middle end]]]

    set previous [port_net $block scan_in\[$chain\]]
    foreach entry $order {
        set inst [lindex $entry 2]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
            [$inst findITerm QN] connect $previous
        }
    }

    # The chain's last QN reaches scan_out through a buffer, so the port has a driver of its own. The port
    # leaves its old net, which after buffer removal can be the tie net that also feeds constant flops.
    # That net loses the port's name too, or a netlist would join it to the port bit and the tie would
    # fight the buffer.
    set port [$block findBTerm scan_out\[$chain\]]
    set old_net [$port getNet]
    if {$old_net ne "NULL"} {
        $port disconnect
        if {[$old_net getName] eq [$port getName]} { $old_net rename "scan_out_old_$chain" }
    }
    set output [odb::dbNet_create $block "scan_out_chain_$chain"]
    $port connect $output
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_BUFFER_CELL)] "scan_out_buffer_$chain"]
    foreach iterm [$buffer getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        $iterm connect [expr {[$iterm isOutputSignal] ? $output : $previous}]
    }
    set location [[lindex $order end 2] getLocation]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    lappend lengths [llength $order]
}
prune_unloaded_drivers $block
global_connect
puts "scan: $chain_count chains stitched, lengths $lengths"
