# Clock arrival by leaf and gate, and hold buffers by the chain they sit on, for one level's final netlist

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}

proc input_file {name} {
    set path [setting $name]
    if {![file isfile $path] || [file size $path] == 0} { error "$name: no file $path" }
    return $path
}

proc ps {value} { format %.2f $value }

proc line {args} { puts $::report [join $args \t] }

# A unit is the first part of a hierarchical name; the level's plain names go to "top".
proc unit_of {name} {
    if {[regexp {^([A-Za-z0-9_]+)[./]} $name -> unit]} { return $unit }
    return top
}

# The driver of a net: {port object}, {pin object} or nothing
proc driver_of {net} {
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $ports]} { return [list port [lindex $ports 0]] }
    set pins [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $pins]} { return [list pin [lindex $pins 0]] }
    return {}
}

proc cell_of {pin} { get_cells -of_objects $pin }

proc pin_name {pin} { get_property $pin lib_pin_name }

proc is_buffer {cell} { regexp {^(BUF|HB)} [get_property $cell ref_name] }

proc input_pins {cell} { get_pins -quiet -of_objects $cell -filter "direction == input" }

proc output_pin {cell} { lindex [get_pins -quiet -of_objects $cell -filter "direction == output"] 0 }

# The pin through which a clock cell passes the clock on: a gate's CLK, else its one input.
proc clock_input {cell} {
    foreach pin [input_pins $cell] {
        if {[pin_name $pin] eq "CLK"} { return $pin }
    }
    set inputs [input_pins $cell]
    if {[llength $inputs] == 1} { return [lindex $inputs 0] }
    return {}
}

proc is_gate {cell} {
    foreach pin [get_pins -quiet -of_objects $cell] {
        if {[pin_name $pin] eq "GCLK"} { return 1 }
    }
    return 0
}

# early, late and midway arrival of a pin's rising edge
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || $early < -1e6 || $late > 1e6} {
        return {}
    }
    list $early $late [expr {($early + $late) / 2.0}]
}

# The clock path of a pin back to its port: {cell name, reference, midway arrival at its output} from the leaf up
proc clock_path {pin} {
    set stages {}
    set net [get_nets -quiet -of_objects $pin]
    for {set depth 0} {$depth < 64 && [llength $net]} {incr depth} {
        lassign [driver_of $net] kind driver
        if {$kind eq ""} break
        if {$kind eq "port"} {
            lappend stages [list [get_full_name $driver] port 0.0]
            break
        }
        set cell [cell_of $driver]
        set at [arrival $driver]
        lappend stages [list [get_full_name $cell] [get_property $cell ref_name] [expr {[llength $at] ? [lindex $at 2] : "nan"}]]
        set input [clock_input $cell]
        if {![llength $input]} break
        set net [get_nets -quiet -of_objects $input]
    }
    return $stages
}

# min, mean, max and span of a list of numbers
proc spread {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    list $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]
}

# Where a signal comes from, back through buffers: {class, cells passed}
proc source_class {net} {
    set passed {}
    for {set depth 0} {$depth < 256} {incr depth} {
        lassign [driver_of $net] kind driver
        if {$kind eq ""} { return [list "no driver" $passed] }
        if {$kind eq "port"} {
            set name [get_full_name $driver]
            if {[regexp {^scan_in} $name]} { return [list "port scan_in" $passed] }
            regexp {^([a-z]+_?)} $name -> group
            return [list "port $group" $passed]
        }
        set cell [cell_of $driver]
        set name [get_full_name $cell]
        if {[is_buffer $cell]} {
            lappend passed $cell
            set net [get_nets -quiet -of_objects [lindex [input_pins $cell] 0]]
            continue
        }
        if {[dict exists $::registers $name]} { return [list "register [unit_of $name]" $passed] }
        if {[get_property $cell ref_name] eq $::macro} { return [list "$::macro [pin_name $driver]" $passed] }
        if {[get_property $cell is_macro]} { return [list "macro [get_property $cell ref_name]" $passed] }
        return [list "logic [unit_of $name]" $passed]
    }
    return [list "no end" $passed]
}

# Where a signal goes, forward through buffers: {sorted load classes, cells passed}
proc load_classes {net} {
    set classes {}
    set passed {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
            lappend classes "port [expr {[regexp {^scan_out} [get_full_name $port]] ? "scan_out" : "output"}]"
        }
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [cell_of $pin]
            set name [get_full_name $cell]
            if {[is_buffer $cell]} {
                lappend passed $cell
                set output [output_pin $cell]
                if {[llength $output]} { lappend nets [get_nets -quiet -of_objects $output] }
            } elseif {[dict exists $::registers $name]} {
                lappend classes "register [unit_of $name] [expr {[pin_name $pin] eq "SI" ? "SI" : "data"}]"
            } elseif {[get_property $cell ref_name] eq $::macro} {
                regexp {^([a-z_]+)} [pin_name $pin] -> group
                lappend classes "$::macro $group"
            } elseif {[get_property $cell is_macro]} {
                lappend classes "macro [get_property $cell ref_name]"
            } else {
                lappend classes "logic [unit_of $name]"
            }
        }
    }
    list [lsort -unique $classes] $passed
}

set status [catch {

set report_file [setting CLOCK_TREE_REPORT]
file mkdir [file dirname $report_file]
set ::report [open $report_file.new w]
set ::macro [expr {[info exists ::env(CLOCK_TREE_MACRO)] ? $::env(CLOCK_TREE_MACRO) : ""}]

# design
set libraries [setting CLOCK_TREE_LIBS]
foreach library $libraries {
    if {![file isfile $library]} { error "CLOCK_TREE_LIBS: no file $library" }
    read_liberty $library
}
set netlist [input_file CLOCK_TREE_NETLIST]
set spef [input_file CLOCK_TREE_SPEF]
set sdc [input_file CLOCK_TREE_SDC]
# A warning while the netlist or the parasitics are read means a line that was not taken.
proc read_whole {label command} {
    sta::redirect_string_begin
    set status [catch { uplevel #0 $command } message]
    set messages [sta::redirect_string_end]
    if {$status} { error "$label: $message" }
    if {[regexp -line {^(Warning|Error).*$} $messages line]} { error "$label not read whole: $line" }
}
read_whole netlist [list read_verilog $netlist]
link_design [setting CLOCK_TREE_DESIGN]
foreach cell [get_cells *] {
    if {[get_property [get_property $cell liberty_cell] name] eq ""} { error "no Liberty for [get_full_name $cell]" }
}
read_whole parasitics [list read_spef $spef]

# A driver that has loads and no parasitics means a cut or foreign SPEF.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set reading 0
foreach text [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $text]} { set reading 1; continue }
    if {[regexp {^Found \d+ partially unannotated drivers} $text -> ]} { set reading 0; continue }
    if {!$reading || [string trim $text] eq ""} continue
    # The timer matches a bus bit by its plain name.
    # A port's net carries the port's name, and an open pin has none.
    set pin [get_pins -quiet [string trim $text]]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet [string trim $text]]]} {
        set net [get_nets -quiet [string trim $text]]
    } else {
        error "annotation report line not read: [string trim $text]"
    }
    if {$net eq "NULL"} { set net {} }
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unannotated [string trim $text]
    }
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} { error "annotation report not read" }
if {[llength $unannotated] || $partial} {
    error "[llength $unannotated] drivers with loads and no parasitics ([lrange $unannotated 0 2]), $partial partly annotated, in $spef"
}

# constraints, with the port budgets against the built tree
set ::MODE [expr {[info exists ::env(CLOCK_TREE_MODE)] && $::env(CLOCK_TREE_MODE) ne "" ? $::env(CLOCK_TREE_MODE) : "func"}]
set ::clock_tree_built 1
read_whole constraints [list source $sdc]
foreach clock [all_clocks] { set_propagated_clock $clock }

line inputs netlist $netlist
line inputs spef $spef
line inputs sdc $sdc mode $::MODE

# registers: flops and latches with a clock pin, the macros apart, the clock gates left out
set ::registers [dict create]
set own {}
set blocks {}
foreach pin [all_registers -clock_pins] {
    set cell [cell_of $pin]
    set name [get_full_name $cell]
    if {[is_gate $cell]} continue
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {[llength $clocks] != 1} { error "$name is clocked by {$clocks}" }
    if {[get_property $cell is_macro] || [get_property $cell ref_name] eq $::macro} {
        lappend blocks [list $pin $name [lindex $clocks 0]]
    } else {
        dict set ::registers $name [list $pin [lindex $clocks 0]]
    }
}
if {![dict size $::registers]} { error "no registers" }

# clock arrival at each register, its leaf driver and its nearest gate
set table [open [setting CLOCK_TREE_REPORT].registers.tsv.new w]
puts $table "register\tunit\tclock\tearly_ps\tlate_ps\tmid_ps\tleaf\tleaf_cell\tgate\tstages\tbelow_gate"
set leaves {}
set gates {}
set by_clock {}
set paths {}
dict for {name entry} $::registers {
    lassign $entry pin clock
    set at [arrival $pin]
    if {![llength $at]} { error "no clock arrival at $name" }
    set path [clock_path $pin]
    lassign [lindex $path 0] leaf leaf_cell
    set gate -
    set below_gate -
    foreach stage $path index [lsearch -all $path *] {
        if {[string match ICG* [lindex $stage 1]]} {
            set gate [lindex $stage 0]
            set below_gate $index
            break
        }
    }
    dict lappend by_clock $clock [list $name $at]
    dict lappend leaves "$clock $leaf" [lindex $at 2]
    dict set leaf_info "$clock $leaf" [list $leaf_cell $gate]
    dict lappend gates "$clock $gate" [lindex $at 2]
    dict lappend leaf_units "$clock $leaf" [unit_of $name]
    dict lappend gate_units "$clock $gate" [unit_of $name]
    dict set paths $name $path
    dict set register_gate $name $gate
    set stages [llength [lsearch -all -not -index 1 $path port]]
    puts $table [join [list $name [unit_of $name] $clock {*}[lmap value $at { ps $value }] $leaf $leaf_cell $gate $stages $below_gate] \t]
}
close $table

# A unit list as the two units with most registers and the count of the rest
proc units {names} {
    set counts {}
    foreach name $names { dict incr counts $name }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $counts]
    set text [join [lmap {name count} [lrange $ranked 0 3] { string cat $name ":" $count }] " "]
    if {[llength $ranked] > 4} { append text " +[expr {[llength $ranked] / 2 - 2}]" }
    return $text
}

# summary by clock: the level's own registers and the blocks at their clock pins
foreach clock [lsort [dict keys $by_clock]] {
    set items [dict get $by_clock $clock]
    set mids [lmap item $items { lindex $item 1 2 }]
    lassign [spread $mids] low mean high skew
    set early [tcl::mathfunc::min {*}[lmap item $items { lindex $item 1 0 }]]
    set late [tcl::mathfunc::max {*}[lmap item $items { lindex $item 1 1 }]]
    set sorted [lsort -real -index {1 2} $items]
    line arrival $clock own [llength $items] [ps $early] [ps $low] [ps $mean] [ps $high] [ps $late] [ps $skew] \
        [lindex $sorted 0 0] [lindex $sorted end 0]
    puts [format "clock tree: %s, %d own registers, midway arrival %.2f to %.2f ps (mean %.2f), skew %.2f ps" \
        $clock [llength $items] $low $high $mean $skew]
    dict set summary $clock [list $sorted $mean]
}
foreach block $blocks {
    lassign $block pin name clock
    set at [arrival $pin]
    if {![llength $at]} { error "no clock arrival at $name" }
    line arrival_block $clock $name [get_property [cell_of $pin] ref_name] {*}[lmap value $at { ps $value }] [lindex [clock_path $pin] 0 0]
}
if {$::macro ne ""} {
    with_output_to_variable latency { report_clock_latency -include_internal_latency -digits 2 }
    foreach text [split $latency \n] {
        if {[regexp {^\s*(-?[0-9.]*)\s+(-?[0-9.]+)\s+internal clock latency} $text -> early late]} {
            line internal_latency $early $late
        }
    }
}

# stream input registers clocked early on purpose
# The registers that take a stream input's data through buffers, and every register behind their gates,
# count as stream input registers. Those behind a gate clocked before the mean on average lead on
# purpose, lie outside the balanced figure, and must lead by no more than CLOCK_TREE_LEAD_BOUND.
set lead_bound [setting CLOCK_TREE_LEAD_BOUND]
set stream_gates {}
set nets [lmap port [get_ports -quiet -filter "direction == input" {color_t* mono_t* disp_t*}] { get_nets -quiet [get_full_name $port] }]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [cell_of $pin]
        set name [get_full_name $cell]
        if {[is_buffer $cell]} {
            lappend nets [get_nets -quiet -of_objects [output_pin $cell]]
        } elseif {[dict exists $::registers $name] && [pin_name $pin] ne "SI"} {
            set gate [dict get $register_gate $name]
            if {$gate ne "-" && $gate ni $stream_gates} { lappend stream_gates $gate }
        }
    }
}
foreach clock [lsort [dict keys $summary]] {
    lassign [dict get $summary $clock] sorted mean
    set early [dict create]
    foreach gate [lsort $stream_gates] {
        set offsets {}
        set names {}
        foreach item $sorted {
            lassign $item name at
            if {[dict get $register_gate $name] eq $gate} {
                lappend offsets [expr {[lindex $at 2] - $mean}]
                lappend names $name
            }
        }
        if {![llength $offsets]} continue
        lassign [spread $offsets] low average high
        if {$average >= 0} continue
        line lead $clock $gate [llength $offsets] [ps $low] [ps $high] [ps $lead_bound] [units [lmap name $names { unit_of $name }]]
        foreach name $names { dict set early $name 1 }
        if {$low < -$lead_bound} {
            error [format "stream input registers behind %s lead the mean by %.2f ps, over the %.2f ps bound" $gate [expr {-$low}] $lead_bound]
        }
    }
    set rest [lmap item $sorted { if {[dict exists $early [lindex $item 0]]} continue; set item }]
    if {![llength $rest]} continue
    lassign [spread [lmap item $rest { lindex $item 1 2 }]] low average high skew
    line arrival $clock balanced [llength $rest] [ps $low] [ps $average] [ps $high] [ps $skew] [lindex $rest 0 0] [lindex $rest end 0]
    puts [format "clock tree: %s, %d own registers less %d stream input registers clocked early, midway arrival %.2f to %.2f ps, skew %.2f ps" \
        $clock [llength $rest] [dict size $early] $low $high $skew]
}

# leaves and gates, earliest first
foreach {kind groups units} [list leaf $leaves $leaf_units gate $gates $gate_units] {
    set rows {}
    dict for {key mids} $groups {
        lassign [spread $mids] low mean high skew
        lappend rows [list $key [llength $mids] $low $mean $high [units [dict get $units $key]]]
    }
    foreach row [lsort -real -index 3 $rows] {
        lassign $row key count low mean high unit_text
        lassign $key clock name
        set extra [expr {$kind eq "leaf" ? [dict get $leaf_info $key] : {}}]
        line $kind $clock $name {*}$extra $count [ps $low] [ps $mean] [ps $high] $unit_text
    }
}

# clock paths of the ten earliest and ten latest own registers of each clock
foreach clock [lsort [dict keys $summary]] {
    lassign [dict get $summary $clock] sorted mean
    set count [llength $sorted]
    set picks {}
    for {set index 0} {$index < min(10, $count)} {incr index} { lappend picks $index [expr {$count - 1 - $index}] }
    set picks [lsort -unique -integer $picks]
    foreach index $picks {
        lassign [lindex $sorted $index] name at
        set stages [lmap stage [dict get $paths $name] { format "%s(%s)@%s" [lindex $stage 0] [lindex $stage 1] \
            [expr {[string is double -strict [lindex $stage 2]] ? [ps [lindex $stage 2]] : "-"}] }]
        line path $clock [expr {$index + 1}] $name [ps [lindex $at 2]] [ps [expr {[lindex $at 2] - $mean}]] {*}$stages
    }
}

# hold buffers by the chain they sit on
set hold_cells [get_cells -quiet hold*]
set classes {}
foreach cell $hold_cells {
    lassign [source_class [get_nets -quiet -of_objects [lindex [input_pins $cell] 0]]] source
    lassign [load_classes [get_nets -quiet -of_objects [output_pin $cell]]] loads
    if {![llength $loads]} { set loads {"no load"} }
    dict incr classes "$source -> [join $loads {, }]"
}
set counted 0
foreach {class count} [lsort -integer -decreasing -stride 2 -index 1 $classes] {
    line hold $count $class
    incr counted $count
}
if {$counted != [llength $hold_cells]} { error "hold buffers: $counted classed of [llength $hold_cells]" }

# each scan_in port's first hop: its buffers, the hold buffers among them and the first item
set first_hop_holds 0
foreach port [get_ports -quiet scan_in*] {
    # A port's net carries the port's name.
    set port_net [get_nets -quiet [get_full_name $port]]
    if {![llength $port_net]} { error "no net of port [get_full_name $port]" }
    lassign [load_classes $port_net] loads passed
    set holds [llength [lsearch -all -glob [lmap cell $passed { get_full_name $cell }] hold*]]
    incr first_hop_holds $holds
    set items {}
    set nets [list $port_net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [cell_of $pin]
            if {[is_buffer $cell]} {
                lappend nets [get_nets -quiet -of_objects [output_pin $cell]]
                continue
            }
            set name [get_full_name $cell]
            set clock_pin {}
            if {[dict exists $::registers $name]} {
                set clock_pin [lindex [dict get $::registers $name] 0]
            } elseif {[get_property $cell ref_name] eq $::macro} {
                set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == clk"]
            }
            set at [expr {[llength $clock_pin] ? [arrival $clock_pin] : {}}]
            lappend items "[get_full_name $pin]@[expr {[llength $at] ? [ps [lindex $at 2]] : "-"}]"
        }
    }
    line first_hop [get_full_name $port] [llength $passed] $holds {*}$items
}
puts [format "clock tree: %d hold buffers in %d classes, %d of them on the first hops from the scan_in ports" \
    [llength $hold_cells] [dict size $classes] $first_hop_holds]

close $::report
file rename -force $report_file.new $report_file
file rename -force $report_file.registers.tsv.new $report_file.registers.tsv

} message]

if {$status} {
    puts "clock_tree: FAIL ($message)"
    exit 1
}
puts "clock_tree: pass"
exit 0
