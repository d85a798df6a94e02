# M4 stubs on the line buffers' unrouted pins
# The kit's line buffer has 24 nm square M4 pins, below M4's 44 nm minimum length. A pin that the router
# leaves alone (the unused read bits) keeps that shape, so each gets a 96 nm stub of its own net, reaching
# 72 nm out of the macro, before detailed routing sees it as a fixed shape. M4's minimum area of 0.002 um2
# sets the length.
set block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]
set reach [$block micronsToDbu 0.072]
set pitch [$m4 getPitchY]
set stubs 0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} { continue }
    set origin [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { continue }
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_[[$iterm getMTerm] getName]_stub"]
            $iterm connect $net
        }
        set pin [$iterm getBBox]
        if {[$pin xMin] - [$origin xMin] < [$origin xMax] - [$pin xMax]} {
            set x1 [expr {[$pin xMin] - $reach}]
            set x2 [$pin xMax]
        } else {
            set x1 [$pin xMin]
            set x2 [expr {[$pin xMax] + $reach}]
        }
        $net setSpecial
        set wire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $wire $m4 $x1 [$pin yMin] $x2 [$pin yMax] NONE

        # The stubs sit off the router's M4 tracks, so the tracks above and below touch them, and the
        # router once ended a wire on such a track 42 nm short of a stub's corner (Corner Spacing at
        # sign-off), a rule that it does not hold against fixed wires. Blockages on both tracks, from
        # one to three pitches short of the stub's end, keep those wires' ends clear. Nearer, they
        # would break the stub's own corner spacing and end-of-line keep-out.
        if {$x1 < [$pin xMin]} {
            set keep_x1 [expr {$x1 - 3 * $pitch}]
            set keep_x2 [expr {$x1 - $pitch}]
        } else {
            set keep_x1 [expr {$x2 + $pitch}]
            set keep_x2 [expr {$x2 + 3 * $pitch}]
        }
        odb::dbObstruction_create $block $m4 $keep_x1 [expr {[$pin yMin] - $pitch / 2}] $keep_x2 [$pin yMin]
        odb::dbObstruction_create $block $m4 $keep_x1 [$pin yMax] $keep_x2 [expr {[$pin yMax] + $pitch / 2}]
        incr stubs
    }
}
puts "line buffer pin stubs: $stubs"
