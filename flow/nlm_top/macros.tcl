# Tiles and line buffers of nlm_top

set block [ord::get_db_block]

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "macros.tcl: no master $master_name"
    }
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}

proc place {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set center_y [expr {($core_bottom + $core_top) / 2.0}]

# Line buffers: three columns of four at each end, pins toward the spine. The kit's SRAM has
# every pin on its left edge, so the color buffers are mirrored (MY) and the mono buffers are not.
lassign [master_size fakeram_256x64] ram_width ram_height
set pin_channel $::env(PIN_CHANNEL)
set ram_gap 2.0
set end_margin $::env(END_MARGIN)
set column_pitch [expr {$ram_width + $pin_channel}]
set column_height [expr {4 * $ram_height + 3 * $ram_gap}]
set column_bottom [expr {$center_y - $column_height / 2.0}]

set rams [instances_of fakeram_256x64]
set color_rams {}
set mono_rams {}
foreach inst $rams {
    if {[string match *color* [$inst getName]]} {
        lappend color_rams $inst
    } elseif {[string match *mono* [$inst getName]]} {
        lappend mono_rams $inst
    }
}
if {[llength $color_rams] != 12 || [llength $mono_rams] != 12} {
    error "macros.tcl: expected 12 color and 12 mono line buffers, found [llength $color_rams] and [llength $mono_rams]"
}

for {set index 0} {$index < 12} {incr index} {
    set inst [lindex $color_rams $index]
    set column [expr {$index / 4}]
    set row [expr {$index % 4}]
    set x [expr {$core_left + $end_margin + $column * $column_pitch}]
    set y [expr {$column_bottom + $row * ($ram_height + $ram_gap)}]
    place $inst $x $y MY
}
for {set index 0} {$index < 12} {incr index} {
    set inst [lindex $mono_rams $index]
    set column [expr {$index / 4}]
    set row [expr {$index % 4}]
    set x [expr {$core_right - $end_margin - ($column + 1) * $column_pitch + $pin_channel}]
    set y [expr {$column_bottom + $row * ($ram_height + $ram_gap)}]
    place $inst $x $y R0
}
set color_edge [expr {$core_left + $end_margin + 3 * $column_pitch}]
set mono_edge [expr {$core_right - $end_margin - 3 * $column_pitch}]

# Tiles: two rows of four around the feeder spine. Tile 2j sits north of the spine (R0) and tile
# 2j+1 south of it (MX) in column j, so that each pair takes nearly the same bits of the strip bus.
lassign [master_size nlm_tile] tile_width tile_height
set tile_channel $::env(TILE_CHANNEL)
set spine_height $::env(SPINE_HEIGHT)

# place_macro puts a tile's pins on the M4 (36 nm) and M5 (48 nm) tracks at once, so tiles move in
# steps of 144 nm. The pitch is a whole number of steps, rounded down to keep the channels within
# TILE_CHANNEL.
set track 0.144
set tile_pitch [expr {floor(($tile_width + $tile_channel) / $track + 1e-6) * $track}]
set row_width [expr {3 * $tile_pitch + $tile_width}]
set row_left [expr {($core_left + $core_right - $row_width) / 2.0}]
if {$row_left - $color_edge < $::env(BUFFER_GAP) || $mono_edge - ($row_left + $row_width) < $::env(BUFFER_GAP)} {
    error "macros.tcl: tile rows of [format %.1f $row_width] um do not fit between the line buffers"
}
if {$center_y + $spine_height / 2.0 + $tile_height + $::env(EDGE_MARGIN) > $core_top} {
    error "macros.tcl: tile rows of [format %.1f $tile_height] um do not fit above and below the spine"
}

set tiles [instances_of nlm_tile]
if {[llength $tiles] != 8} {
    error "macros.tcl: expected 8 tiles, found [llength $tiles]"
}
for {set index 0} {$index < 8} {incr index} {
    set inst [lindex $tiles $index]
    set column [expr {$index / 2}]
    set x [expr {$row_left + $column * $tile_pitch}]
    if {$index % 2 == 0} {
        place $inst $x [expr {$center_y + $spine_height / 2.0}] R0
    } else {
        place $inst $x [expr {$center_y - $spine_height / 2.0 - $tile_height}] MX
    }
}

# channels between the tiles as placed
for {set index 2} {$index < 8} {incr index} {
    set west [[lindex $tiles [expr {$index - 2}]] getBBox]
    set channel [expr {[um [[[lindex $tiles $index] getBBox] xMin]] - [um [$west xMax]]}]
    if {$channel > $tile_channel + 1e-6} {
        error "macros.tcl: a tile channel of [format %.3f $channel] um is over $tile_channel um"
    }
}

foreach inst [concat $rams $tiles] {
    puts [format "macro %-28s %-7s %8.3f %8.3f" [$inst getName] [$inst getOrient] [um [[$inst getBBox] xMin]] [um [[$inst getBBox] yMin]]]
}
