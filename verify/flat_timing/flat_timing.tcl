# Flat timing of nlm_top with every tile from its own routed netlist and parasitics, one mode, corner and extraction a session

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}

proc fact {args} { puts $::facts [join $args \t] }

# Glob patterns of the timer take brackets as character classes.
proc literal {name} { string map {[ \\[ ] \\] * \\* ? \\?} $name }

# Worst path end of a search, or nothing.
proc worst {ends} {
    set found {}
    foreach end $ends {
        if {$found eq "" || [get_property $end slack] < [get_property $found slack]} { set found $end }
    }
    return $found
}

proc ps {value} { format %.2f $value }

# Clock latency at the register of a path's start or end pin, midway between early and late, or a dash
# for a port or a latch.
proc register_latency {pin} {
    set cells [get_cells -quiet -of_objects $pin]
    if {![llength $cells]} { return - }
    foreach candidate [get_pins -of_objects $cells] {
        if {![get_property $candidate is_register_clock]} continue
        foreach clock [get_property $candidate clocks] {
            set arrival [rise_arrival [get_name $clock] $candidate]
            if {[llength $arrival]} { return [ps [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}]] }
        }
    }
    return -
}

# slack, start and end of a path end, or three dashes when the search found none
proc path_fields {end} {
    if {$end eq ""} { return {- - -} }
    list [ps [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]
}

# A name as a regular expression that matches it alone
proc exactly {name} { regsub -all {[][{}()\\.^$|*+?]} $name {\\&} }

# early and late arrival of the clock's rising edge at a pin, or nothing
proc rise_arrival {clock pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {[regexp "\\([exactly $clock] \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} { return [list $early $late] }
    return {}
}

# Body of the Liberty group whose header starts at index start: the text between its braces.
proc group_body {text start} {
    set open [string first "\{" $text $start]
    if {$open < 0} { return "" }
    set depth 0
    for {set index $open} {$index < [string length $text]} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" { if {[incr depth -1] == 0} { return [string range $text $open+1 $index-1] } }
        }
    }
    return ""
}

# Value of a one-index Liberty table at x, linear between the points and beyond the ends, as the timer does.
proc table_value {library template values x} {
    set numbers [split [string map {" " ""} $values] ,]
    if {[llength $numbers] == 1} { return [lindex $numbers 0] }
    if {![regexp -indices "lu_table_template\\s*\\(\\s*[exactly $template]\\s*\\)" $library place]
        || ![regexp {index_1\s*\(\s*"([^"]*)"} [group_body $library [lindex $place 0]] -> index]} {
        error "no index for the table template $template"
    }
    set points [split [string map {" " ""} $index] ,]
    if {[llength $points] != [llength $numbers]} { error "template $template has [llength $points] points, its table [llength $numbers]" }
    set last [expr {[llength $points] - 2}]
    for {set segment 0} {$segment < $last && $x > [lindex $points $segment+1]} {incr segment} {}
    lassign [lrange $points $segment $segment+1] x0 x1
    lassign [lrange $numbers $segment $segment+1] y0 y1
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

proc section {title} {
    puts $::report ""
    puts $::report $title
    puts $::report [string repeat - [string length $title]]
}

proc paths {args} {
    with_output_to_variable text [list report_checks {*}$args -format full_clock_expanded -fields {fanout capacitance slew} \
        -digits 2 -sort_by_slack]
    puts $::report $text
}

set status [catch {

# settings
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set libraries [setting FLAT_LIBS]
set top_netlist [setting FLAT_TOP_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]
set tile_netlist [setting FLAT_TILE_NETLIST]
set tile_spefs [setting FLAT_TILE_SPEFS]
set extraction [setting FLAT_EXTRACTION]
set tile_view [setting FLAT_TILE_VIEW]
set sdc_file [setting FLAT_SDC]
set tile_rtl [setting FLAT_TILE_RTL]
set out_dir [setting FLAT_OUT]
set path_count [setting FLAT_PATHS]
set_thread_count [setting FLAT_THREADS]

if {[info exists ::env(FLAT_CASE)] && $::env(FLAT_CASE) ne ""} {
    puts "case: $::env(FLAT_CASE)"
    source $::env(FLAT_CASE)
}

# Sign-off's own extraction names the plain sessions, and the flow's extraction gets the suffix flow.
if {$extraction ni {signoff flow}} { error "unknown extraction $extraction" }
set label "$mode $corner[expr {$extraction eq "signoff" ? "" : " $extraction"}]"
set session [string map {" " _} $label]
set facts [open $out_dir/$session.tsv w]
set report [open $out_dir/$session.rpt w]
set worst_report [open $out_dir/$session.worst.rpt w]
fact session $mode $corner $extraction
puts $report "Flat timing of nlm_top, mode $mode, corner $corner, $extraction extraction (ps)"

# accumulator loops in the RTL
# A loop register is one that the accumulate stage assigns from itself plus a row sum.
set handle [open $tile_rtl/nlm_tile.sv]
set text [read $handle]
close $handle
if {![regexp {\mnlm_tile_accumulate\s*(?:#\s*\(.*?\)\s*)?(\w+)\s*\(} $text -> accumulate]} {
    error "no nlm_tile_accumulate instance in $tile_rtl/nlm_tile.sv"
}
set handle [open $tile_rtl/nlm_tile_accumulate.sv]
set text [read $handle]
close $handle
set loops {}
foreach {-> register} [regexp -all -inline {(\w+)\s*<=\s*\1\s*\+} $text] {
    if {[dict exists $loops $register]} continue
    if {![regexp "output\\s+logic\\s+\\\[(\\d+):0\\\]\\s+$register\\M" $text -> msb]} {
        error "no width for the loop register $register in $tile_rtl/nlm_tile_accumulate.sv"
    }
    dict set loops $register [expr {$msb + 1}]
}
if {![dict size $loops]} { error "no loop register in $tile_rtl/nlm_tile_accumulate.sv" }
fact loops $accumulate {*}$loops

# design
foreach file [list $top_netlist $tile_netlist $top_spef] {
    if {![file isfile $file]} { error "no file $file" }
}
foreach library $libraries { read_liberty $library }
read_verilog $tile_netlist
read_verilog $top_netlist
link_design -hier nlm_top
fact netlist nlm_top $top_netlist
fact netlist nlm_tile $tile_netlist

set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == nlm_tile" *] { get_full_name $cell }]]
if {![llength $tiles]} { error "the top netlist holds no nlm_tile" }
foreach tile $tiles {
    if {![llength [get_cells -quiet $tile/*]]} { error "$tile is empty: the tile netlist did not link into it" }
}
fact tiles {*}$tiles

# parasitics
# Every tile instance must get its own file. A tile left out would keep the wires of its netlist unloaded.
foreach tile $tiles {
    if {![dict exists $tile_spefs $tile]} { error "no parasitics for $tile" }
}
dict for {tile file} $tile_spefs {
    if {$tile ni $tiles} { error "parasitics for $tile, which is no tile of the top" }
    if {![file isfile $file]} { error "no parasitics file $file for $tile" }
}
read_spef $top_spef
fact spef top $top_spef
foreach tile $tiles {
    read_spef -path $tile [dict get $tile_spefs $tile]
    fact spef $tile [dict get $tile_spefs $tile]
}

# Drivers without parasitics pass only where their net has no load (open adder carries, unused RAM bits).
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "cannot read the parasitics annotation report"
}
set listed 0
set loaded {}
set reading 0
foreach line [split $text \n] {
    if {[regexp {^Found \d+ unannotated} $line]} { set reading 1; continue }
    if {[regexp {^Found} $line]} { set reading 0; continue }
    if {!$reading || [string trim $line] eq ""} continue
    incr listed
    set pin [get_pins -quiet [literal [string trim $line]]]
    if {![llength $pin]} { error "unannotated driver [string trim $line] is no pin" }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend loaded [string trim $line]
    }
}
if {$listed != $unannotated} { error "the annotation report lists $listed of $unannotated unannotated drivers" }
fact annotation $unannotated [llength $loaded] $partial
puts $report "parasitics: $unannotated drivers without parasitics, [llength $loaded] of them with loads, $partial partly annotated"

# constraints
# At sign-off the tiles are macros, and the port budgets count from the mean clock arrival at the top's
# own registers. The register query leaves the tiles' registers out while the constraints are read, so
# that the ports keep the same reference here.
set ::MODE $mode
set ::clock_tree_built 1
set inside_tiles "^([join $tiles |])/"
rename all_registers flat_all_registers
proc all_registers {args} {
    lmap object [flat_all_registers {*}$args] {
        if {[regexp $::inside_tiles [get_full_name $object]]} continue
        set object
    }
}
set sourced [catch { source $sdc_file } message]
rename all_registers {}
rename flat_all_registers all_registers
if {$sourced} { error "$sdc_file: $message" }
foreach clock [all_clocks] { set_propagated_clock $clock }
fact sdc $sdc_file

write_sdc -no_timestamp $out_dir/$session.sdc
set handle [open $out_dir/$session.sdc]
set written [read $handle]
close $handle
set references [lsort -unique [lmap {-> pin} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $written] { set pin }]]
foreach reference $references { fact reference $reference }
if {![regexp {set_timing_derate -early ([0-9.]+)\n} $written -> early] || ![regexp {set_timing_derate -late ([0-9.]+)\n} $written -> late]} {
    error "no derate for every cell and net in the constraints"
}
fact derate $early $late

# whole design
section "Whole design"
foreach {side check} {max setup min hold} {
    set wns [ps [worst_slack -$side]]
    set tns [ps [total_negative_slack -$side]]
    fact total $check $wns $tns
    puts $report [format "%-6s WNS %10s  TNS %12s" $check $wns $tns]
}
foreach reference $references { puts $report "port budgets count from $reference" }
foreach side {max min} {
    puts $report ""
    paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1
}

# worst path of each clock
# A path belongs to the clock that captures it, so the crossings' bounds count with their capturing clock.
section "Worst path of each clock"
puts $report [format "%-8s %-6s %10s  %s" clock check slack "start -> end"]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    foreach {side check} {max setup min hold} {
        set end [worst [find_timing_paths -to [get_clocks $clock] -path_delay $side -group_path_count 1 -endpoint_path_count 1]]
        lassign [path_fields $end] slack start finish
        fact worst $clock $check $slack $start $finish
        puts $report [format "%-8s %-6s %10s  %s -> %s" $clock $check $slack $start $finish]
        if {$end ne ""} {
            with_output_to_variable text [list report_checks -from [get_property $end startpoint] -to [get_property $end endpoint] \
                -path_delay $side -format full_clock_expanded -fields {fanout capacitance slew} -digits 2]
            puts $worst_report "worst $check path of $clock, $label"
            puts $worst_report $text
        }
    }
}

# paths across the tile edges
# The scan pins go apart from the others, because function times the chains' links at the full clock too.
set inward {}
set outward {}
section "Paths across the tile edges"
puts $report [format "%-8s %-9s %-6s %10s  %s" tile way check slack "start -> end"]
foreach tile $tiles {
    set cell [get_cells $tile]
    set edges [dict create \
        in [get_pins -of_objects $cell -filter "direction == input && name != clk && name !~ scan_*"] \
        out [get_pins -of_objects $cell -filter "direction == output && name !~ scan_*"] \
        scan_in [get_pins -of_objects $cell -filter "direction == input && name =~ scan_*"] \
        scan_out [get_pins -of_objects $cell -filter "direction == output && name =~ scan_*"]]
    dict for {way pins} $edges {
        if {![llength $pins]} { error "$tile has no pins of the kind $way" }
    }
    lappend inward {*}[dict get $edges in] {*}[dict get $edges scan_in]
    lappend outward {*}[dict get $edges out] {*}[dict get $edges scan_out]
    foreach way {in out scan_in scan_out} {
        foreach {side check} {max setup min hold} {
            set end [worst [find_timing_paths -through [dict get $edges $way] -path_delay $side]]
            lassign [path_fields $end] slack start finish
            set latencies {- -}
            if {$end ne ""} {
                set latencies [lmap point {startpoint endpoint} { register_latency [get_property $end $point] }]
            }
            fact boundary $tile $way $check $slack $start $finish {*}$latencies
            puts $report [format "%-8s %-9s %-6s %10s  %s -> %s" $tile $way $check $slack $start $finish]
        }
    }
}
foreach {way pins} [list "into the tiles" $inward "out of the tiles" $outward] {
    foreach side {max min} {
        puts $report ""
        puts $report "worst $side paths $way"
        paths -through $pins -path_delay $side -group_path_count $path_count -endpoint_path_count 1
    }
}

# accumulator loops
# A loop runs from the sum's registers through the adder back to their D inputs. The scan inputs are not
# part of it.
section "Accumulator loops"
puts $report [format "%-8s %-10s %5s %6s %10s %10s  %s" tile register bits looped setup hold "worst setup path"]
foreach tile $tiles {
    dict for {register width} $loops {
        set cells [get_cells -quiet "[literal $tile/$accumulate.$register]\\\[*"]
        set bits {}
        foreach cell $cells {
            if {![regexp "\\.$register\\\[(\\d+)\\\]" [get_full_name $cell] -> bit]} {
                error "[get_full_name $cell] is no bit of $register"
            }
            lappend bits $bit
        }
        set expected {}
        for {set bit 0} {$bit < $width} {incr bit} { lappend expected $bit }
        if {![llength $bits]} { error "no register of $tile/$accumulate.$register in the netlist" }
        if {[lsort -integer $bits] ne $expected} {
            error "$tile/$accumulate.$register has bits [lsort -integer $bits] in the netlist, the RTL has $width"
        }
        set data_pins [get_pins -quiet -of_objects $cells -filter "name == D"]
        if {[llength $data_pins] != $width} { error "$tile/$accumulate.$register: [llength $data_pins] of $width registers have a D input" }

        # each bit must reach its own D input
        set looped 0
        foreach cell $cells {
            set data [get_pins -of_objects $cell -filter "name == D"]
            if {[llength [find_timing_paths -from $cell -to $data -path_delay max]]} { incr looped }
        }
        lassign [path_fields [worst [find_timing_paths -from $cells -to $data_pins -path_delay max]]] setup setup_start setup_end
        lassign [path_fields [worst [find_timing_paths -from $cells -to $data_pins -path_delay min]]] hold hold_start hold_end
        fact loop $tile $register $width $looped $setup $setup_start $setup_end $hold $hold_start $hold_end
        puts $report [format "%-8s %-10s %5d %6d %10s %10s  %s -> %s" $tile $register $width $looped $setup $hold \
            $setup_start $setup_end]
    }
}
set loop_cells {}
set loop_pins {}
foreach tile $tiles {
    dict for {register width} $loops {
        set cells [get_cells "[literal $tile/$accumulate.$register]\\\[*"]
        lappend loop_cells {*}$cells
        lappend loop_pins {*}[get_pins -of_objects $cells -filter "name == D"]
    }
}
foreach side {max min} {
    puts $report ""
    puts $report "worst $side loop paths"
    paths -from $loop_cells -to $loop_pins -path_delay $side -group_path_count $path_count -endpoint_path_count 1
}

# inside each tile
# Paths from and to cells of one tile, to set beside the tile's own sign-off.
section "Inside each tile"
puts $report [format "%-8s %-6s %10s  %s" tile check slack "start -> end"]
foreach tile $tiles {
    set cells [get_cells $tile/*]
    foreach {side check} {max setup min hold} {
        lassign [path_fields [worst [find_timing_paths -from $cells -to $cells -path_delay $side]]] slack start end
        fact inside $tile $check $slack $start $end
        puts $report [format "%-8s %-6s %10s  %s -> %s" $tile $check $slack $start $end]
    }
}

# clock latency and skew
# A register's latency is the arrival of its clock's rising edge at its clock pin, midway between the
# early and the late analysis, as the port budgets count it. Clock gates and macros are left out.
if {$mode eq "func"} {
    section "Clock latency and skew"
    puts $report "latency midway between early and late; early min and late max are the bounds under variation"
    puts $report [format "%-8s %-8s %9s %10s %10s %10s %10s %10s" clock registers count "early min" "min" "max" "late max" skew]
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        set groups {}
        set missing {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_macro]} continue
            if {1 in [lmap out [get_pins -quiet -of_objects $cell -filter "direction == output"] { get_property $out is_clock }]} continue
            set group [expr {[regexp $inside_tiles [get_full_name $pin] -> tile] ? $tile : "top"}]
            set arrival [rise_arrival $clock $pin]
            if {![llength $arrival]} {
                dict incr missing $group
                continue
            }
            dict lappend groups $group $arrival
            dict lappend groups all $arrival
        }
        dict for {group count} $missing { fact clock_missing $clock $group $count }
        foreach group [concat all top $tiles] {
            if {![dict exists $groups $group]} continue
            set arrivals [dict get $groups $group]
            set middles [lmap arrival $arrivals { expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2} }]
            set early [tcl::mathfunc::min {*}[lmap arrival $arrivals { lindex $arrival 0 }]]
            set late [tcl::mathfunc::max {*}[lmap arrival $arrivals { lindex $arrival 1 }]]
            set low [tcl::mathfunc::min {*}$middles]
            set high [tcl::mathfunc::max {*}$middles]
            set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
            fact clock $clock $group [llength $arrivals] [ps $early] [ps $low] [ps $mean] [ps $high] [ps $late] [ps [expr {$high - $low}]]
            puts $report [format "%-8s %-8s %9d %10s %10s %10s %10s %10s" $clock $group [llength $arrivals] [ps $early] [ps $low] \
                [ps $high] [ps $late] [ps [expr {$high - $low}]]]
        }
    }

    # Each tile's pin, against the latency that its timing view states for the slew seen there. The slew is
    # taken at the first cell inside the tile, because the timer gives none at a hierarchical pin.
    if {![file isfile $tile_view]} { error "no timing view $tile_view" }
    set handle [open $tile_view]
    set library [read $handle]
    close $handle
    if {![regexp -indices {\mpin\s*\(\s*"?clk"?\s*\)\s*\{} $library place]} { error "$tile_view has no pin clk" }
    set body [group_body $library [lindex $place 0]]
    set view {}
    set start 0
    while {[regexp -indices -start $start {\mtiming\s*\(\s*\)\s*\{} $body place]} {
        set timing [group_body $body [lindex $place 0]]
        set start [expr {[lindex $place 1] + [string length $timing]}]
        if {![regexp {timing_type\s*:\s*(min|max)_clock_tree_path\s*;} $timing -> side]} continue
        if {![regexp {cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^)]*)"\s*\)} $timing -> template values]} {
            error "the ${side}_clock_tree_path of pin clk in $tile_view has no cell_rise table"
        }
        dict set view $side [list $template [string map {\" "" \\ "" \n ""} $values]]
    }
    foreach side {min max} {
        if {![dict exists $view $side]} { error "$tile_view states no ${side}_clock_tree_path at pin clk" }
    }
    fact view $tile_view

    puts $report ""
    puts $report "clock latency at each tile's clk pin, and what the timing view states at the slew there"
    puts $report [format "%-8s %10s %10s %10s %10s %10s" tile early late slew "view min" "view max"]
    foreach tile $tiles {
        set arrival [rise_arrival clk [get_pins $tile/clk]]
        set loads [get_pins -quiet -of_objects [get_nets $tile/clk] -filter "direction == input"]
        set slews [lmap load $loads { get_property $load slew_max_rise }]
        if {![llength $arrival] || ![llength $slews]} {
            fact pin_missing $tile
            continue
        }
        set slew [tcl::mathfunc::max {*}$slews]
        set stated [lmap side {min max} { table_value $library {*}[dict get $view $side] $slew }]
        fact pin $tile {*}$arrival [ps $slew] {*}[lmap value $stated { ps $value }]
        puts $report [format "%-8s %10s %10s %10s %10s %10s" $tile {*}$arrival [ps $slew] {*}[lmap value $stated { ps $value }]]
    }
}

fact end
close $facts
close $report
close $worst_report
} message]

if {$status} {
    if {![info exists label]} {
        set label [join [lmap name {FLAT_MODE FLAT_CORNER} { expr {[info exists ::env($name)] ? $::env($name) : "?"} }]]
        if {[info exists ::env(FLAT_EXTRACTION)] && $::env(FLAT_EXTRACTION) eq "flow"} { append label " flow" }
    }
    puts "flat_timing $label: FAIL ($message)"
    exit 1
}
puts "flat_timing $label: done"
