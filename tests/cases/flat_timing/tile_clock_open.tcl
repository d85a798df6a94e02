# Bad case: a run-time copy of the top's netlist leaves the clk pin of u_tile6 open, so its registers get no
# clock and neither they nor its pin have a latency.
set handle [open $top_netlist]
set text [read $handle]
close $handle
set instance [string first "nlm_tile u_tile6 (" $text]
set pin [string first ".clk(" $text $instance]
set close [string first ")" $text $pin]
if {$instance < 0 || $pin < 0 || $close < 0} { error "no clk pin of u_tile6 in $top_netlist" }
set copy [file join $out_dir nlm_top_tile6_clock_open.v]
set handle [open $copy w]
puts -nonewline $handle [string replace $text $pin $close ".clk()"]
close $handle
set top_netlist $copy
