# Boundary slacks of one level in one mode and corner, timed on its netlist or on its timing model

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}

proc fact {args} { puts $::facts [join $args \t] }

# worst path end of a search, or nothing
proc worst {ends} {
    set found {}
    foreach end $ends {
        if {$found eq "" || [get_property $end slack] < [get_property $found slack]} { set found $end }
    }
    return $found
}

set kind [setting MODELS_KIND]
set design [setting MODELS_DESIGN]
set mode [setting MODELS_MODE]
set corner [setting MODELS_CORNER]
set netlist [setting MODELS_NETLIST]
set sdc_file [setting MODELS_SDC]
set out [setting MODELS_OUT]
set_thread_count [setting MODELS_THREADS]
if {$kind ni {resolve netlist model}} { error "unknown kind $kind" }

set facts [open $out.new w]
fact session $design $kind $mode $corner

# design
foreach file [concat [setting MODELS_LIBS] [list $netlist $sdc_file]] {
    if {![file isfile $file]} { error "no file $file" }
}
foreach library [setting MODELS_LIBS] { read_liberty $library }
read_verilog $netlist
set top [expr {$kind eq "model" ? "${design}_model" : $design}]
link_design $top
fact netlist $netlist

# The model stands alone in its wrapper; a wrapper that linked the level's netlist instead would time it twice.
if {$kind eq "model"} {
    set cells [get_cells *]
    if {[llength $cells] != 1 || [get_property [lindex $cells 0] ref_name] ne $design} {
        error "the wrapper must hold one instance of the model $design"
    }
    fact model [get_property [lindex $cells 0] ref_name]
}

# parasitics, on the netlist alone
if {$kind eq "netlist"} {
    set spef [setting MODELS_SPEF]
    if {![file isfile $spef]} { error "no file $spef" }
    read_spef $spef
    fact spef $spef
    with_output_to_variable text {report_parasitic_annotation}
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
        error "cannot read the parasitics annotation report"
    }
    fact annotation $unannotated
}

# constraints
# Port budgets count from the clock edge at the block's clock pin here, since the model has no registers
# to take a mean arrival over: the tree is not built while the constraints are read.
set ::MODE $mode
set ::env(MODE) $mode
read_sdc $sdc_file

if {$kind eq "resolve"} {
    # The boundary constraints: every line that names no object inside the block and carries no variation.
    write_sdc -no_timestamp $out.sdc.raw
    set handle [open $out.sdc.raw]
    set text [read $handle]
    close $handle
    file delete $out.sdc.raw
    if {![regexp -line {^create_clock } $text]} { error "the constraints hold no clock" }
    set kept {}
    set dropped 0
    foreach line [split [regsub -all {\\\n\s*} $text { }] \n] {
        if {[regexp {\mget_(pins|cells|nets|lib_cells|lib_pins)\M|^\s*set_timing_derate\M|-reference_pin} $line]} {
            incr dropped
            continue
        }
        lappend kept $line
    }
    set handle [open $out.sdc w]
    puts $handle "# $design boundary constraints in mode $mode, from [file tail $sdc_file] by verify/models/time_ports.tcl,"
    puts $handle "# without the lines that name pins or cells inside the block and without the variation. Times in ps."
    puts $handle [join $kept \n]
    close $handle
    fact dropped $dropped
    fact done
    close $facts
    file rename -force $out.new $out
    exit 0
}
set_propagated_clock [all_clocks]

# slacks
# Each port gets the worst setup and hold slack of the paths that start at it (inputs) or end at it (outputs).
set clock_ports {}
foreach clock [all_clocks] { lappend clock_ports {*}[lmap source [get_property $clock sources] { get_full_name $source }] }
set timed 0
foreach direction {input output} {
    foreach port [lsort -dictionary [lmap port [get_ports -filter "direction == $direction" *] { get_full_name $port }]] {
        if {$port in $clock_ports} continue
        foreach side {max min} check {setup hold} {
            set search [expr {$direction eq "input" ? "-from" : "-to"}]
            set end [worst [find_timing_paths $search [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1]]
            if {$end eq ""} {
                fact slack $port $direction $check - -
                continue
            }
            set slack [get_property $end slack]
            if {![string is double -strict $slack] || abs($slack) > 1e20} {
                fact slack $port $direction $check - -
                continue
            }
            set other [expr {$direction eq "input" ? [get_property $end endpoint] : [get_property $end startpoint]}]
            fact slack $port $direction $check [format %.3f $slack] [get_full_name $other]
            incr timed
        }
    }
}
fact timed $timed
fact done
close $facts
file rename -force $out.new $out
