# Checks of a placed database: every endpoint constrained, every constraint matching something, legal
# macros and connected supplies. The last line reads "checks: pass" only when all of them pass.
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures {}

# A bad case under tests/cases/ci_checks changes the database here, in memory only.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "case: $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

# constraints that match nothing
# The object queries are wrapped while the constraints are read, so that an empty answer is recorded.
set ::unmatched_queries {}
set queries {get_ports get_pins get_cells get_nets get_clocks}
foreach query $queries {
    rename $query ::checked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::checked_QUERY {*}$args]
        if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched_queries [concat QUERY $args] }
        return $found
    }]
}
read_sdc $::env(CHECK_SDC)
foreach query $queries {
    rename $query {}
    rename ::checked_$query $query
}
foreach query $::unmatched_queries { lappend failures "constraint matches nothing: $query" }

# unconstrained endpoints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
with_output_to_variable setup_report {
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops
}
foreach line [split $setup_report \n] {
    if {[string trim $line] ne ""} { lappend failures "timing setup: [string trim $line]" }
}

# macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {![$inst isPlaced]} { lappend failures "macro [$inst getName] is not placed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro [$inst getName] lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend failures "macro [$inst getName] is off the manufacturing grid" }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set one [[lindex $macros $first] getBBox]
        set other [[lindex $macros $second] getBBox]
        if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
            lappend failures "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
        }
    }
}

# supplies
# The grid is checked as at the floorplan, since cells are not yet on their rows after global placement.
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 10} { lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
        }
    }
}
if {$open_supplies > 10} { lappend failures "[expr {$open_supplies - 10}] more unconnected supply pins" }
set supply_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    incr supply_nets
    if {![llength [$net getBTerms]]} { lappend failures "supply net [$net getName] has no pin" }
    if {[catch {check_power_grid -floorplanning -net [$net getName]} message]} {
        lappend failures "supply net [$net getName]: $message"
    }
}
if {$supply_nets < 2} { lappend failures "only $supply_nets supply nets" }

# verdict
puts "checked [llength [all_registers -cells]] registers, [llength $macros] macros, $supply_nets supply nets"
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
    puts "checks: [llength $failures] failed"
    exit 1
}
puts "checks: pass"
