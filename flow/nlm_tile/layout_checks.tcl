# Tile floorplan and scan targets on a saved stage: shape, utilization, keep-outs, pins, chains, layers
# and threshold mix. The last line reads "layout checks: pass" only when all of them pass.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures {}

# flow settings
set settings [dict create]
set stream [open [file join [file dirname [info script]] config.mk]]
foreach line [split [read $stream] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*=\s*(\S.*?)\s*$} $line -> name value]} { dict set settings $name $value }
}
close $stream

# A bad case under tests/cases/layout_checks changes the database or the settings here, in memory only.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "case: $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

# shape
# The specification allows square to 1.4 high to 1 wide. The die keeps the outline of the RTL freeze, planned
# at 1.4 and 1.386 once snapped, and the core inside it takes the rows that the utilization gives.
set core [$block getCoreArea]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$core dx]]
set height [ord::dbu_to_microns [$core dy]]
foreach {name box} [list core $core die $die] {
    set aspect [expr {double([$box dy]) / [$box dx]}]
    if {$aspect < 1.0 || $aspect > 1.4} { lappend failures [format "%s is %.3f high to 1 wide, outside 1 to 1.4" $name $aspect] }
}
set die_aspect [expr {double([$die dy]) / [$die dx]}]
if {$die_aspect < 1.386} { lappend failures [format "die is %.3f high to 1 wide, short of the planned 1.4" $die_aspect] }
set aspect [expr {$height / $width}]

# utilization
set cell_area 0.0
set counts [dict create L 0 R 0 SL 0]
set logic 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr logic
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} { dict incr counts $flavour }
}
set utilization [expr {100.0 * $cell_area / ($width * $height)}]
# The core is sized for 58% of the synthesized cells with their scan twins. Repair, the clock tree and hold
# buffers add to that, and much past 70% the router crowds, so the check allows 57% to 72%.
if {$utilization < 57.0 || $utilization > 72.0} {
    lappend failures [format "utilization %.1f%% is outside 57%% to 72%%" $utilization]
}

# threshold mix
set slvt_share [expr {$logic ? 100.0 * [dict get $counts SL] / $logic : 0.0}]
if {$slvt_share > $::env(CHECK_SLVT_MAX_PCT)} {
    lappend failures [format "SLVT is %.1f%% of %d cells, over %s%%" $slvt_share $logic $::env(CHECK_SLVT_MAX_PCT)]
}

# macros
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend failures "the tile holds a macro, [$inst getName]" }
}

# keep-outs
# Cells stay inside the core, so the margin between core and die holds only the pins, and no supply shape
# comes within a track's spacing of a pin on its layer.
set outside 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr outside
        if {$outside <= 5} { lappend failures "cell [$inst getName] reaches outside the core" }
    }
}
if {$outside > 5} { lappend failures "[expr {$outside - 5}] more cells reach outside the core" }
set supply_shapes [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {$layer eq "NULL"} continue
            dict lappend supply_shapes [$layer getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]]
        }
    }
}
set supply_layers [lsort [dict keys $supply_shapes]]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {![dict exists $supply_shapes [$layer getName]]} continue
            set gap [$layer getSpacing]
            foreach shape [dict get $supply_shapes [$layer getName]] {
                lassign $shape x0 y0 x1 y1 net
                if {$x0 < [$box xMax] + $gap && [$box xMin] - $gap < $x1 && $y0 < [$box yMax] + $gap && [$box yMin] - $gap < $y1} {
                    lappend failures "supply shape of $net on [$layer getName] comes within spacing of port [$bterm getName]"
                }
            }
        }
    }
}

# routing layers
# The specification allows M1 to M5 for signals and supplies alike.
set top_layer [[$tech findLayer M5] getRoutingLevel]
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_CLK_ROUTING_LAYER} {
    if {![dict exists $settings $name]} continue
    set layer [$tech findLayer [dict get $settings $name]]
    if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_layer} { lappend failures "$name is [dict get $settings $name], above M5" }
}
if {![dict exists $settings MAX_ROUTING_LAYER]} { lappend failures "the flow sets no MAX_ROUTING_LAYER" }
foreach name [lsort -unique $supply_layers] {
    if {[[$tech findLayer $name] getRoutingLevel] > $top_layer} { lappend failures "supply shapes on $name, above M5" }
}
set high_wires 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_layer} { incr high_wires; break }
    }
}
if {$high_wires} { lappend failures "$high_wires nets are routed above M5" }

# pins
# Every signal port has one pin on M3 or M5 at the south edge, in the order of the pin-order file.
set order {}
set stream [open [file join [file dirname [info script]] pin_order.txt]]
foreach line [split [read $stream] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend order $line }
}
close $stream
set placed {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} { lappend failures "port [$bterm getName] has [llength $pins] pins"; continue }
    set box [[lindex $pins 0] getBBox]
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    if {[$box yMin] != [$die yMin]} { lappend failures "port [$bterm getName] is not on the south edge" }
    if {$layer ni {M3 M5}} { lappend failures "port [$bterm getName] is on $layer" }
    lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getName]]
}
# A net that carries a port's name but not its pin joins that port in a netlist written from the layout.
foreach bterm [$block getBTerms] {
    set named [$block findNet [$bterm getName]]
    if {$named ne "NULL" && $named ne [$bterm getNet]} { lappend failures "net [$bterm getName] is not the net of the port of that name" }
}
set by_place [lmap entry [lsort -integer -index 0 $placed] { lindex $entry 1 }]
if {$by_place ne $order} {
    set index 0
    while {[lindex $by_place $index] eq [lindex $order $index]} { incr index }
    lappend failures "ports leave the pin order at place $index: [lindex $by_place $index] where [lindex $order $index] belongs"
}

# scan chains
# Each chain is traced from its scan_in port through buffers and inverters to a scan input, and from each flop's QN on to
# the next scan input or to the chain's scan_out port.
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend found {*}[scan_loads [$output getNet]] }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match "scan_out*" [$bterm getName]]} { lappend found [$bterm getName] }
    }
    return $found
}
set scan_flops 0
foreach inst [$block getInsts] { if {[[$inst getMaster] findMTerm SI] ne "NULL"} { incr scan_flops } }
set lengths {}
set seen [dict create]
for {set chain 0} {$chain < 4} {incr chain} {
    set next [scan_loads [[$block findBTerm scan_in\[$chain\]] getNet]]
    set length 0
    while {[llength $next] == 1 && ![string match "scan_out*" [lindex $next 0]]} {
        set flop [lindex $next 0]
        if {[dict exists $seen [$flop getName]]} { lappend failures "chain $chain meets [$flop getName] twice"; break }
        dict set seen [$flop getName] $chain
        incr length
        set next [scan_loads [[$flop findITerm QN] getNet]]
    }
    if {$next ne [list "scan_out\[$chain\]"]} { lappend failures "chain $chain ends at {$next} after $length flops, not at scan_out\[$chain\]" }
    lappend lengths $length
}
if {[dict size $seen] != $scan_flops} { lappend failures "chains hold [dict size $seen] of $scan_flops scan flops" }
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} { lappend failures "chain lengths $lengths differ by more than one" }

puts [format "core %.2f x %.2f um (%.3f to 1), utilization %.1f%%, SLVT %.1f%% of %d cells, %d ports, chains %s, supplies on %s" \
    $width $height $aspect $utilization $slvt_share $logic [llength $placed] $lengths [lsort -unique $supply_layers]]
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
    puts "layout checks: [llength $failures] failed"
    exit 1
}
puts "layout checks: pass"
