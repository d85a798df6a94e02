# Bad case: a run-time copy of the tile's timing view without the clock tree arcs of pin clk, so the view
# states no clock latency.
set handle [open $tile_view]
set text [read $handle]
close $handle
set text [regsub -all {timing_type\s*:\s*(min|max)_clock_tree_path\s*;} $text {timing_type : combinational ;}]
set copy [file join $out_dir [file tail $tile_view]]
set handle [open $copy w]
puts -nonewline $handle $text
close $handle
set tile_view $copy
