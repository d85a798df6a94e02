# Synthesis of one level with gatesyn, driven by the variables that tools.mk exports
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries and cell limits
read_liberty {*}$::env(SYNTH_LIBS)
read_lef $::env(SYNTH_TECH_LEF) {*}$::env(SYNTH_CELL_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)

# Leakier twins count as larger by this share, which is how the SLVT share is held down.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# sources
# A hardened block without views yet (SYNTH_BLACKBOX) stays an instance with its RTL's ports.
set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOX)]} {
    foreach module $::env(SYNTH_BLACKBOX) {
        lappend blackboxes -blackbox $module
    }
}
read_rtl -top $::env(SYNTH_TOP) {*}$blackboxes {*}$::env(SYNTH_SOURCES)

# Registers pair by name with the RTL, so that sign-off's register mapping and the equivalence check hold.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# inferred clock gates
# With a bank width, a gate takes up to that many register bits and the tree builder buffers behind it.
set gating_options [list -cells $::env(SYNTH_CLOCK_GATE)]
if {[info exists ::env(SYNTH_CLOCK_GATE_MAX_BITS)] && $::env(SYNTH_CLOCK_GATE_MAX_BITS) ne ""} {
    lappend gating_options -max_bits $::env(SYNTH_CLOCK_GATE_MAX_BITS)
}
set_clock_gating {*}$gating_options

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Layout takes about 5% more of each register path than the estimate (scan flops, threshold swaps, wires),
# so synthesis times late cell delays by its own, larger derate and builds the faster structures.
if {[info exists ::env(SYNTH_LATE_DERATE)]} {
    set_timing_derate -late $::env(SYNTH_LATE_DERATE) -cell_delay
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
write_hints $out/hints

write_netlist $out/$::env(SYNTH_TOP).v
write_register_record $out/registers.tsv

# reports
report_results
report_cell_usage -flat
report_estimate -path_count 20
report_checks -path_count 20

# threshold mix
set counts [dict create L 0 R 0 SL 0]
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> flavour]} { dict incr counts $flavour }
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
set report [open $out/threshold.rpt w]
puts $report [format "cells %d lvt %d rvt %d slvt %d slvt_pct %.1f" $total [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share]
close $report
if {$share > $::env(SYNTH_SLVT_MAX_PCT)} {
    error [format "SLVT share %.1f%% is over %s%%" $share $::env(SYNTH_SLVT_MAX_PCT)]
}
