# Tile ports on the south edge, in the order of the pin-order file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set order_file [file join [file dirname [info script]] pin_order.txt]

# port order
set order {}
set stream [open $order_file]
foreach line [split [read $stream] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend order $line }
}
close $stream

set ports [lmap bterm [$block getBTerms] { $bterm getName }]
set unlisted {}
foreach port $ports { if {$port ni $order} { lappend unlisted $port } }
set unknown {}
foreach port $order { if {$port ni $ports} { lappend unknown $port } }
if {[llength $unlisted] || [llength $unknown] || [llength $order] != [llength [lsort -unique $order]]} {
    error "pin order file and ports differ: unlisted {$unlisted}, unknown {$unknown}"
}

# pin places
# Pins use every other track of M3 and M5, so that neighbours on one layer keep a free track between them.
set core [$block getCoreArea]
set west [ord::dbu_to_microns [$core xMin]]
set east [ord::dbu_to_microns [$core xMax]]
set places {}
foreach layer_name {M3 M5} {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set tracks [$grid getGridX]
    for {set index 0} {$index < [llength $tracks]} {incr index 2} {
        set x [ord::dbu_to_microns [lindex $tracks $index]]
        if {$x >= $west && $x <= $east} { lappend places [list $x $layer_name] }
    }
}
set places [lsort -real -index 0 $places]
if {[llength $places] < [llength $order]} {
    error "[llength $order] ports but only [llength $places] pin places on the south edge"
}

# Ports spread evenly over the places, so each group keeps its share of the edge.
set count [llength $order]
set step [expr {double([llength $places] - 1) / max($count - 1, 1)}]
for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $places [expr {round($index * $step)}]] x layer_name
    place_pin -pin_name [lindex $order $index] -layer $layer_name -location [list $x 0] -force_to_die_boundary
}
puts "pins: $count ports on the south edge over [llength $places] places on M3 and M5"
