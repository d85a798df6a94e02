# Bad case: a run-time copy of the tile's RTL calls the weight sum weight_total, so the netlist holds none
# of that loop's registers.
set copy [file join $out_dir tile_rtl]
file mkdir $copy
foreach source [glob [file join $tile_rtl *.sv]] {
    set handle [open $source]
    set text [regsub -all {\mweights\M} [read $handle] weight_total]
    close $handle
    set handle [open [file join $copy [file tail $source]] w]
    puts -nonewline $handle $text
    close $handle
}
set tile_rtl $copy
