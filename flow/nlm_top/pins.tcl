# Ports of nlm_top, placed from the macro positions

set block [ord::get_db_block]

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc stream {prefix width direction} {
    if {$direction eq "in"} {
        return [concat [bus ${prefix}_tdata $width] ${prefix}_tuser ${prefix}_tlast ${prefix}_tvalid ${prefix}_tready]
    }
    return [concat ${prefix}_tready ${prefix}_tvalid ${prefix}_tlast ${prefix}_tuser [bus ${prefix}_tdata $width]]
}

# Places the ports from the given point along the south edge (eastward) or the west edge
# (downward), one every pitch.
proc place_row {ports edge start pitch} {
    set die [[ord::get_db_block] getDieArea]
    set position $start
    foreach port $ports {
        if {[[ord::get_db_block] findBTerm $port] eq "NULL"} {
            error "pins.tcl: no port $port"
        }
        if {$edge eq "south"} {
            place_pin -pin_name $port -layer M5 -location [list $position [um [$die yMin]]] \
                -pin_size {0.024 0.192} -force_to_die_boundary
            set position [expr {$position + $pitch}]
        } else {
            place_pin -pin_name $port -layer M4 -location [list [um [$die xMin]] $position] \
                -pin_size {0.192 0.024} -force_to_die_boundary
            set position [expr {$position - $pitch}]
        }
    }
    return $position
}

proc extent {insts} {
    set left 1e9
    set right -1e9
    set bottom 1e9
    set top -1e9
    foreach inst $insts {
        set box [$inst getBBox]
        set left [expr {min($left, [um [$box xMin]])}]
        set right [expr {max($right, [um [$box xMax]])}]
        set bottom [expr {min($bottom, [um [$box yMin]])}]
        set top [expr {max($top, [um [$box yMax]])}]
    }
    return [list $left $bottom $right $top]
}

set color_rams {}
set mono_rams {}
set south_tiles {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x64" && [string match *color* [$inst getName]]} {
        lappend color_rams $inst
    } elseif {$master eq "fakeram_256x64" && [string match *mono* [$inst getName]]} {
        lappend mono_rams $inst
    } elseif {$master eq "nlm_tile" && [$inst getOrient] eq "MX"} {
        lappend south_tiles $inst
    }
}
if {[llength $south_tiles] != 4} {
    error "pins.tcl: expected four mirrored tiles south of the spine, found [llength $south_tiles]"
}

# Streams on the south edge, west to east: color, disparity, luma, mono. Color and mono enter
# under their line buffers, disparity and luma through the channel in the middle of the south
# tile row.
set stream_pitch 0.144
lassign [extent $color_rams] left
place_row [stream color 40 in] south [expr {$left + 4.0}] $stream_pitch

set south_tiles [lsort -real -index 1 [lmap inst $south_tiles {list $inst [um [[$inst getBBox] xMin]]}]]
set channel_left [um [[[lindex $south_tiles 1 0] getBBox] xMax]]
set channel_right [um [[[lindex $south_tiles 2 0] getBBox] xMin]]
set middle_ports [concat [stream disp 8 in] [stream luma 40 out]]
set middle_width [expr {([llength $middle_ports] - 1) * $stream_pitch}]
if {$middle_width > $channel_right - $channel_left - 1.0} {
    error "pins.tcl: [llength $middle_ports] ports do not fit the [expr {$channel_right - $channel_left}] um channel"
}
place_row $middle_ports south [expr {($channel_left + $channel_right - $middle_width) / 2.0}] $stream_pitch

lassign [extent $mono_rams] left bottom right
place_row [stream mono 40 in] south [expr {$right - 4.0 - 43 * $stream_pitch}] $stream_pitch

# Register port on the west edge above the color line buffers, with the scan chain of its
# clock domain.
set side_pitch 0.192
lassign [extent $color_rams] left bottom right top
set register_ports [concat reg_clk reg_rst_n reg_req reg_write [bus reg_addr 8] [bus reg_wdata 32] \
    reg_ack [bus reg_rdata 32] {scan_in[15]} {scan_out[15]}]
set first [expr {$top + 2.0 + ([llength $register_ports] - 1) * $side_pitch}]
if {$first > [um [[$block getDieArea] yMax]] - 1.0} {
    error "pins.tcl: the register port does not fit above the line buffers"
}
place_row $register_ports west $first $side_pitch

# Clock, reset and the other scan ports on the west edge below the color line buffers
set chip_ports [list clk rst_n scan_en scan_mode]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend chip_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set last [place_row $chip_ports west [expr {$bottom - 2.0}] $side_pitch]
if {$last < [um [[$block getDieArea] yMin]] + 1.0} {
    error "pins.tcl: clock, reset and scan ports do not fit below the line buffers"
}

set unplaced {}
foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$term getName]
    }
}
if {[llength $unplaced]} {
    error "pins.tcl: ports left unplaced: $unplaced"
}
