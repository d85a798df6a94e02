# Bad case: u_tile4 reads a run-time copy of the tile's parasitics that stops after 90% of its nets, so
# the rest of its nets are timed without wires.
set handle [open [dict get $tile_spefs u_tile4]]
set text [read $handle]
close $handle
set nets [regexp -all -indices -inline {\n\*D_NET } $text]
set cut [lindex $nets [expr {[llength $nets] * 9 / 10}] 0]
set copy [file join $out_dir u_tile4.spef]
set handle [open $copy w]
puts $handle [string range $text 0 $cut]
close $handle
dict set tile_spefs u_tile4 $copy
