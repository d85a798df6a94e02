# Timing ECO of a routed database in one mode, at the slow and the fast corner
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(ECO_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set mode $::env(ECO_MODE)
set report [open $::env(ECO_REPORT) w]
set started [clock seconds]

proc say {text} {
    puts $text
    puts $::report $text
}

# constraints of the mode
set ::MODE $mode
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(ECO_DONT_USE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)

# Extraction and timing, before and after each round
proc extract {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(ECO_RULES)
    write_spef $::env(ECO_SPEF)
    read_spef $::env(ECO_SPEF)
}

proc count_violations {args} {
    with_output_to_variable text { report_check_types -violators -no_line_splits {*}$args }
    regexp -all {\(VIOLATED\)} $text
}

# Path ends of every group, recovery, removal and clock gating among them, under the limit in ps
proc count_ends {delay corner limit} {
    llength [find_timing_paths -path_delay $delay -scenes $corner -slack_max $limit \
        -group_path_count 1000000 -endpoint_path_count 1]
}

# {corner {setup_wns setup_count hold_wns hold_count slew_count cap_count}}, slacks in ps
# Hold counts as failing below the hold margin, since this timing read hold up to 0.9 ps better than
# sign-off on the release layouts. Setup counts as failing below the setup margin, which a level sets
# where another timing of it, such as the flat timing of the top with its tiles, reads a few ps worse.
proc figures {} {
    set result {}
    foreach scene [sta::scenes] {
        set corner [$scene name]
        dict set result $corner [list \
            [format %.1f [expr {[sta::worst_slack_scene $scene max] * 1e12}]] \
            [count_ends max $corner $::env(ECO_SETUP_MARGIN)] \
            [format %.1f [expr {[sta::worst_slack_scene $scene min] * 1e12}]] \
            [count_ends min $corner $::env(ECO_HOLD_MARGIN)] \
            [count_violations -max_slew -scenes $corner] \
            [count_violations -max_capacitance -scenes $corner]]
    }
    return $result
}

# {setup hold limits}: failing counts over both corners
proc violation_classes {figures} {
    set classes {setup 0 hold 0 limits 0}
    dict for {corner values} $figures {
        lassign $values setup_wns setup_count hold_wns hold_count slew_count cap_count
        dict incr classes setup $setup_count
        dict incr classes hold $hold_count
        dict incr classes limits [expr {$slew_count + $cap_count}]
    }
    return $classes
}

proc violation_total {figures} { tcl::mathop::+ {*}[dict values [violation_classes $figures]] }

proc report_figures {label figures} {
    say [format "%-8s %-6s %-6s %10s %8s %10s %8s %6s %6s" $label mode corner "setup ps" failing "hold ps" "< margin" slew cap]
    dict for {corner values} $figures {
        say [format "%-8s %-6s %-6s %10s %8d %10s %8d %6d %6d" $label $::mode [dict get {slow SS fast FF} $corner] {*}$values]
    }
}

# Routing faults after the router: its violations, antenna violations and nets left open. A report
# that the count can't read counts as a fault.
proc route_faults {} {
    set file [open $::env(ECO_DRC)]
    set text [read $file]
    close $file
    set violations [regexp -all -line {^\s*violation type} $text]
    if {$violations == 0 && [string trim $text] ne ""} { set violations 1 }
    set antennas [check_antennas]
    set open [expr {![design_is_routed]}]
    say "routing: $violations violations, $antennas antenna violations, [expr {$open ? "nets left open" : "every net routed"}]"
    expr {$violations + $antennas + $open}
}

# cells: {name {master x y}}; nets: {name wire}
proc cell_snapshot {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $cells
}

proc wire_snapshot {block} {
    set wires {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            dict set wires [$net getName] {}
        } else {
            set box [$wire getBBox]
            dict set wires [$net getName] [list [$wire getLength] [$wire length] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $wires
}

# The threshold tag is the master's suffix; the same name with another tag is a swap of threshold alone.
proc master_stem {master} { regsub {_ASAP7_75t_(R|L|SL)$} $master {} }

# Legalizes the cells that a step added or resized, with the others held, and routes again the wires of
# every net on a new, moved or resized cell. round_cells and statuses are the snapshot from before the step.
proc place_and_route {round_cells statuses} {
    set block $::block
    # Only new and resized cells may move, so the cells around them keep their wires; a cell of another
    # threshold alone keeps its place.
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $round_cells $name]} continue
        if {[master_stem [lindex [dict get $round_cells $name] 0]] ne [master_stem [[$inst getMaster] getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $statuses $name] && [$inst getPlacementStatus] ne [dict get $statuses $name]} {
            $inst setPlacementStatus [dict get $statuses $name]
        }
    }
    check_placement

    # A swap of threshold alone keeps the cell's outline and pins, so its wires stay.
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $round_cells $name]} {
            set was [dict get $round_cells $name]
            if {$was eq $now} continue
            if {[lrange $was 1 2] eq [lrange $now 1 2] && [master_stem [lindex $was 0]] eq [master_stem [lindex $now 0]]} continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net ne "NULL"} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental

    # Nets without wires now, the repairs' own new and emptied nets among them, are routed anew.
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
        if {[$net getITermCount] + [llength [$net getBTerms]] < 2} continue
        dict set ::unwired_nets [$net getName] 1
    }
    detailed_route -output_drc $::env(ECO_DRC) -verbose 0
    return [route_faults]
}

proc placement_statuses {block} {
    set statuses {}
    foreach inst [$block getInsts] { dict set statuses [$inst getName] [$inst getPlacementStatus] }
    return $statuses
}

# Rounds of repair until nothing fails, a round mends nothing, or the rounds run out. Sets ::after and
# returns the failing count, routing faults included.
proc repair_rounds {failing} {
    set block $::block
    set first_round [expr {$::rounds + 1}]
    while {$failing > 0 && $::rounds < $::env(ECO_ROUNDS) + $first_round - 1} {
        incr ::rounds
        set round_cells [cell_snapshot $block]
        set statuses [placement_statuses $block]

        # repair, each class only where it fails
        # Setup repair sizes, swaps thresholds and buffers, and leaves the logic as it is. Hold repair pads
        # only the ends that miss, so that ends that meet hold keep their cells.
        set classes [violation_classes $::after]
        global_route -start_incremental
        if {[dict get $classes limits]} { repair_design }
        if {[dict get $classes setup]} {
            repair_timing -setup -sequence {size vt_swap buffer} -setup_margin $::env(ECO_SETUP_MARGIN)
        }
        if {[dict get $classes hold]} {
            repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only
        }
        set faults [place_and_route $round_cells $statuses]
        extract
        set ::after [figures]
        report_figures "round $::rounds" $::after
        set last $failing
        set failing [expr {[violation_total $::after] + $faults}]

        # A round that changes no cell or mends no end is the last; its changes stay.
        if {$failing >= $last || [cell_snapshot $block] eq $round_cells} break
    }
    return $failing
}

# Threshold recovery by slack. The stock recovery of repair_timing changed no cell on these layouts
# (0 of 13,000 candidates at the tile), so this step swaps cells itself. A cell off the clock network
# on a lower threshold goes to the next higher one of the same size, in batches in order of slack; each
# batch is extracted again, and a cell goes back where any of its pins then has less setup slack than
# the margin. A swap keeps the outline and pins, so no wire changes, and hold at the fast corner only
# gains. Returns {swapped taken_back}.
proc pin_setup_slack {inst} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        if {[$iterm getNet] eq "NULL"} continue
        set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {$slack ne "INF" && $slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# The cells of the clock network: every cell reached from a clock source through the inputs of cells
# whose output drives on, up to the registers' clock pins. Nets behind a clock gate need not carry the
# clock's signal type, so the walk follows the netlist.
proc clock_network_cells {} {
    set cells {}
    set nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set net [get_nets -quiet -of_objects $source]
            if {$net ne ""} { lappend nets [sta::sta_to_db_net $net] }
        }
    }
    set seen {}
    while {[llength $nets] > 0} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] && ![string match ICG* [$master getName]]} continue
            if {[dict exists $cells [$inst getName]]} continue
            dict set cells [$inst getName] 1
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
    return $cells
}

# Swaps of the recovery (::recovered: the timer's cell name -> {database name, master before}) that lie
# on a path under the margin, or on any net of a cell of one, go back until no such path is left: the
# timer keeps the worst slew at each pin, so a slower driver of a side input slows the path too. The
# timer's names carry no escapes, the database's do. Returns how many went back.
proc take_back_on_failing_paths {margin} {
    set back 0
    while {[dict size $::recovered] > 0} {
        set names {}
        set path_ends {}
        foreach scene [sta::scenes] {
            lappend path_ends {*}[find_timing_paths -path_delay max -scenes [$scene name] -slack_max $margin \
                -group_path_count 1000 -endpoint_path_count 1]
        }
        foreach path_end $path_ends {
            foreach pin [[$path_end path] pins] {
                set cell [get_cells -quiet -of_objects $pin]
                if {$cell eq ""} continue
                dict set names [get_full_name $cell] 1
                foreach cell_pin [get_pins -quiet -of_objects $cell] {
                    foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $cell_pin]] {
                        dict set names [get_full_name [get_cells -quiet -of_objects $other]] 1
                    }
                }
            }
        }
        set round 0
        foreach name [dict keys $names] {
            if {[dict exists $::recovered $name]} {
                replace_cell {*}[dict get $::recovered $name]
                dict unset ::recovered $name
                incr round
            }
        }
        if {$round == 0} break
        incr back $round
    }
    return $back
}

# margin in ps, the constraints' unit; batches: the most batches in one pass
proc recover_thresholds {margin batches} {
    set clock_cells [clock_network_cells]
    say "recovery: [dict size $clock_cells] cells on the clock network stay as they are"
    set ::recovered {}
    set taken_back 0
    foreach {from to} {SL R L R SL L} {
        set candidates {}
        foreach inst [$::block getInsts] {
            set master [[$inst getMaster] getName]
            if {![string match "*_ASAP7_75t_$from" $master] || [dict exists $clock_cells [$inst getName]]} continue
            set target "[master_stem $master]_ASAP7_75t_$to"
            if {[get_lib_cells -quiet */$target] eq "" || [[$inst getMaster] getType] ne "CORE"} continue
            set slack [pin_setup_slack $inst]
            if {$slack >= $margin} { lappend candidates [list $inst $master $target $slack] }
        }
        set candidates [lsort -real -decreasing -index 3 $candidates]
        set batch [expr {max(200, ([llength $candidates] + $batches - 1) / $batches)}]
        for {set first 0} {$first < [llength $candidates]} {incr first $batch} {
            set group [lrange $candidates $first [expr {$first + $batch - 1}]]
            foreach entry $group {
                lassign $entry inst master target
                replace_cell [$inst getName] $target
            }
            extract
            set kept {}
            foreach entry $group {
                lassign $entry inst master target
                if {[pin_setup_slack $inst] < $margin} {
                    replace_cell [$inst getName] $master
                    incr taken_back
                } else {
                    dict set kept [string map {\\ {}} [$inst getName]] [list [$inst getName] $master]
                }
            }
            # A swap also loads its driver a little more, and slows the edges at the side inputs that it
            # drives, which can cost paths that pass beside the cell.
            set ::recovered [dict merge $::recovered $kept]
            incr taken_back [take_back_on_failing_paths $margin]
        }
        say "recovery $from to $to: [llength $candidates] cells with slack; [dict size $::recovered] swapped, $taken_back taken back so far"
    }
    return [list [dict size $::recovered] $taken_back]
}

extract
set before [figures]
report_figures before $before
set failing [violation_total $before]
say "eco $mode: failing before: [join [lmap {class count} [violation_classes $before] {string cat $class " " $count}] {, }]"

# Power recovery runs in the mode named by ECO_RECOVER_MODE, with ECO_RECOVER at 1, once the
# layout meets every margin; it keeps ECO_RECOVER_MARGIN of setup slack, or the setup margin if larger.
set recover [expr {$::env(ECO_EDITS) && [info exists ::env(ECO_RECOVER)] && $::env(ECO_RECOVER)
                   && $mode eq $::env(ECO_RECOVER_MODE)}]
if {$failing == 0 && !$recover} {
    say "eco $mode: no violations, nothing changed"
    say "eco $mode: closing check pass"
    close $report
    exit 0
}
if {!$::env(ECO_EDITS)} {
    say "eco $mode: $failing violations, edits turned off"
    say "eco $mode: closing check FAIL, $failing violations"
    close $report
    exit 0
}

set original_cells [cell_snapshot $block]
set original_wires [wire_snapshot $block]
set unwired_nets {}
set rounds 0
set after $before
set failing [repair_rounds $failing]

# Power recovery: threshold swaps by slack, then the layout is extracted and timed again; repair rounds
# follow if it misses a margin.
if {$recover && $failing == 0} {
    # The swaps keep every outline and pin, so the routing stays as it is, and the incremental router,
    # which would route the swapped cells' nets again, is left out.
    lassign [recover_thresholds [expr {max($::env(ECO_SETUP_MARGIN), $::env(ECO_RECOVER_MARGIN))}] 20] swapped_cells taken_back
    set faults 0
    extract
    set after [figures]
    report_figures recovery $after
    say "eco $mode: power recovery swapped $swapped_cells cells to a higher threshold, $taken_back swaps taken back"
    set failing [expr {[violation_total $after] + $faults}]
    if {$failing > 0} { set failing [repair_rounds $failing] }
} elseif {$recover} {
    say "eco $mode: power recovery left out, $failing violations remain"
}

# changes
set resized 0
set swapped 0
set added {}
set removed 0
dict for {name was} $original_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { incr removed; continue }
    set master [[$inst getMaster] getName]
    if {$master eq [lindex $was 0]} continue
    if {[master_stem $master] eq [master_stem [lindex $was 0]]} { incr swapped } else { incr resized }
}
foreach inst [$block getInsts] {
    if {![dict exists $original_cells [$inst getName]]} { dict incr added [[$inst getMaster] getName] }
}
set rerouted 0
dict for {name wire} [wire_snapshot $block] {
    if {![dict exists $original_wires $name] || [dict get $original_wires $name] ne $wire} { incr rerouted }
}
set slvt 0
set logic 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    incr logic
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt }
}

say "eco $mode: $rounds rounds in [expr {[clock seconds] - $started}] s"
say "cells resized: $resized"
say "cells swapped to another threshold: $swapped"
say "cells added: [tcl::mathop::+ 0 {*}[dict values $added]] ([join [lmap {master count} $added {string cat $count " " $master}] {, }])"
say "cells removed: $removed"
say "nets routed anew: [dict size $unwired_nets]"
say "nets whose wires differ from the router's at the end, moved neighbours among them: $rerouted"
say [format "SLVT cells: %d of %d (%.1f%%)" $slvt $logic [expr {100.0 * $slvt / $logic}]]
report_figures after $after

# The database is written only when a cell changed, so a clean layout stays byte for byte as routed.
if {[cell_snapshot $block] ne $original_cells} {
    write_db $::env(ECO_OUT)
} else {
    say "eco $mode: the repairs changed no cell, so the database is not written"
}
if {$failing > 0} {
    say "eco $mode: closing check FAIL, $failing violations"
} else {
    say "eco $mode: closing check pass"
}
close $report
