# Tile floorplan and scan targets on a placed database: shape, utilization, pins and chains.
# The routing layers are sign-off's to judge, on the routed tile.
# The last line reads "layout checks: pass" only when all of them pass.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures {}

# core shape
set core [$block getCoreArea]
set width [ord::dbu_to_microns [$core dx]]
set height [ord::dbu_to_microns [$core dy]]
set aspect [expr {$height / $width}]
if {abs($aspect - 1.4) > 0.014} { lappend failures [format "core is %.2f high to 1 wide, not 1.4" $aspect] }

# utilization
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match "FILLER*" [$master getName]] || [string match "DECAP*" [$master getName]]} continue
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / ($width * $height)}]
# The core is sized for 58% of the synthesized cells with their scan twins. Repair, the clock tree and hold
# buffers add to that, and much past 70% the router crowds, so the check allows 57% to 72%.
if {$utilization < 57.0 || $utilization > 72.0} {
    lappend failures [format "utilization %.1f%% is outside 57%% to 72%%" $utilization]
}

# macros
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend failures "the tile holds a macro, [$inst getName]" }
}

# pins
# Every signal port has one pin on M3 or M5 at the south edge, in the order of the pin-order file.
set order {}
set order_file [file join [file dirname [info script]] pin_order.txt]
if {[info exists ::env(CHECK_PIN_ORDER)]} { set order_file $::env(CHECK_PIN_ORDER) }
set stream [open $order_file]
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
    if {[$box yMin] != 0} { lappend failures "port [$bterm getName] is not on the south edge" }
    if {$layer ni {M3 M5}} { lappend failures "port [$bterm getName] is on $layer" }
    lappend placed [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getName]]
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

puts [format "core %.2f x %.2f um (%.2f to 1), utilization %.1f%%, %d ports, chains %s" $width $height $aspect $utilization [llength $placed] $lengths]
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
    puts "layout checks: [llength $failures] failed"
    exit 1
}
puts "layout checks: pass"
