# Placed cells by unit and slow-corner timing of the placed top

read_db $::env(REPORT_DB)
foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
set ::MODE func
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# cells by unit
# Registers keep their unit's instance name through synthesis. Every other cell, and every buffer
# that the layout flow added, counts for the unit whose registers or macros it feeds, found by
# walking forward through the logic.
set block [ord::get_db_block]
set unit_of [dict create]
set added_by_layout [dict create]
set pending {}
set taps 0
set ties 0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
        incr macros
        regexp {^(u_[A-Za-z_]+)} $name -> unit
        dict set unit_of $name $unit
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        incr taps
    } elseif {[$master getType] in {CORE_TIELOW CORE_TIEHIGH}} {
        incr ties
    } elseif {[regexp {^(u_[A-Za-z_]+)} $name -> unit]} {
        dict set unit_of $name $unit
    } else {
        if {![regexp {^_[0-9]+_$|\$} $name]} {
            dict set added_by_layout $name 1
        }
        lappend pending $inst
    }
}

set passes 0
while {[llength $pending] && $passes < 100} {
    set still {}
    foreach inst $pending {
        set found ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
            foreach sink [$net getITerms] {
                set sink_name [[$sink getInst] getName]
                if {[dict exists $unit_of $sink_name]} {
                    set found [dict get $unit_of $sink_name]
                    break
                }
            }
            if {$found ne ""} break
        }
        if {$found eq ""} {
            lappend still $inst
        } else {
            dict set unit_of [$inst getName] $found
        }
    }
    if {[llength $still] == [llength $pending]} break
    set pending $still
    incr passes
}
foreach inst $pending {
    dict set unit_of [$inst getName] "(ports only)"
}

set netlist [dict create]
set layout [dict create]
dict for {name unit} $unit_of {
    if {[[[$block findInst $name] getMaster] isBlock]} continue
    if {[dict exists $added_by_layout $name]} {
        dict incr layout $unit
    } else {
        dict incr netlist $unit
    }
}
puts [format "%-20s %8s %8s" unit netlist layout]
set netlist_total 0
set layout_total 0
foreach unit [lsort [dict keys [dict merge $netlist $layout]]] {
    set from_netlist [expr {[dict exists $netlist $unit] ? [dict get $netlist $unit] : 0}]
    set from_layout [expr {[dict exists $layout $unit] ? [dict get $layout $unit] : 0}]
    puts [format "%-20s %8d %8d" $unit $from_netlist $from_layout]
    incr netlist_total $from_netlist
    incr layout_total $from_layout
}
puts [format "%-20s %8d %8d" "placed cells" $netlist_total $layout_total]
puts "tie cells $ties, taps and end caps $taps, macros $macros"

# timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -path_group clk -group_path_count 3 -fields {fanout cap slew} -digits 1
