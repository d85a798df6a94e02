# Power of the top with every tile from its own routed netlist and parasitics, on simulated activity

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}

proc fact {args} { puts $::facts [join $args \t]; flush $::facts }

proc step {name} {
    puts "power_flat: $name at [expr {([clock milliseconds] - $::started) / 1000}] s"
}

set started [clock milliseconds]
set status [catch {

# settings
set libraries [setting POWER_LIBS]
set top_netlist [setting POWER_TOP_NETLIST]
set top_spef [setting POWER_TOP_SPEF]
set tile_netlist [setting POWER_TILE_NETLIST]
set tile_spef [setting POWER_TILE_SPEF]
set tile_module [setting POWER_TILE_MODULE]
set activity [setting POWER_ACTIVITY]
set scope [setting POWER_SCOPE]
set clocks [setting POWER_CLOCKS]
set out_dir [setting POWER_OUT]
set facts [open $out_dir/power.tsv w]

# design
foreach file [concat $libraries [list $top_netlist $tile_netlist $activity]] {
    if {![file isfile $file] || ![file size $file]} { error "no file $file" }
}
foreach file [list $top_spef $tile_spef] {
    if {$file ne "none" && (![file isfile $file] || ![file size $file])} { error "no file $file" }
}
foreach library $libraries { read_liberty $library }
if {$tile_netlist ne $top_netlist} { read_verilog $tile_netlist }
read_verilog $top_netlist
link_design [setting POWER_TOP_MODULE]
fact netlist top $top_netlist
fact netlist tile $tile_netlist
step linked

# The top level holds the tiles, or the tile alone is the design.
if {$tile_netlist eq $top_netlist} {
    set tiles {}
} else {
    set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $tile_module" *] { get_full_name $cell }]]
    if {![llength $tiles]} { error "the top netlist holds no $tile_module" }
}
foreach tile $tiles {
    if {![llength [get_cells -quiet $tile/*]]} { error "$tile is empty: the tile netlist did not link into it" }
}
fact tiles {*}$tiles

# parasitics
# Each tile instance reads the tile's own file under its path. A tile left out would keep its wires
# unloaded and its switching power far too low.
if {$top_spef ne "none"} {
    read_spef $top_spef
    fact spef top $top_spef
}
foreach tile $tiles {
    if {$tile_spef eq "none"} continue
    read_spef -path $tile $tile_spef
    fact spef $tile $tile_spef
}
step parasitics
with_output_to_variable text {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    error "cannot read the parasitics annotation report"
}
fact parasitics_unannotated_drivers $unannotated
puts $text

# clocks
# Internal power is read from Liberty at each pin's slew, so the clocks are propagated through the
# tree, whose slews ideal clocks would take as zero. Before the tree is built a propagated clock would
# reach the registers through unbuffered nets at several hundred ps, so there the clocks stay ideal
# with the tree's slew at every clock pin (POWER_CLOCK_TRANSITION, ns). Periods are given in ns, while
# the libraries' own time unit is ps.
set_cmd_units -time ns
foreach {name period} $clocks {
    create_clock -name $name -period $period [get_ports $name]
    fact clock $name $period
}
if {[info exists ::env(POWER_CLOCK_TRANSITION)] && $::env(POWER_CLOCK_TRANSITION) ne ""} {
    set_clock_transition $::env(POWER_CLOCK_TRANSITION) [all_clocks]
    fact clock_transition $::env(POWER_CLOCK_TRANSITION)
} else {
    set_propagated_clock [all_clocks]
}

# activity
read_saif -scope $scope $activity
fact activity $activity $scope
step activity

with_output_to_variable text {report_activity_annotation -report_unannotated}
if {![regexp -line {^unannotated\s+(\d+)} $text -> total_unannotated]} {
    error "cannot read the activity annotation report"
}
set counted [dict create]
set reading 0
foreach line [split $text \n] {
    if {[string match "Unannotated pins:*" $line]} { set reading 1; continue }
    if {!$reading || [string trim $line] eq ""} continue
    set pin [string trim $line]
    set group top
    foreach tile $tiles {
        if {[string first "$tile/" $pin] == 0} { set group $tile; break }
    }
    dict incr counted $group
}
set listed [tcl::mathop::+ 0 {*}[dict values $counted]]
if {$listed != $total_unannotated} {
    error "the activity report lists $listed of $total_unannotated unannotated pins"
}

# Leaf pins per group: a tile's are those of its cells, the top's those of its own cells and ports.
set top_cells [get_cells -filter "ref_name != $tile_module" *]
set top_pins [expr {[llength [get_pins -quiet -of_objects $top_cells]] + [llength [get_ports *]]}]
foreach group [concat $tiles top] {
    set pins [expr {$group eq "top" ? $top_pins : [llength [get_pins -quiet $group/*/*]]}]
    set missing [expr {[dict exists $counted $group] ? [dict get $counted $group] : 0}]
    fact annotation $group $pins $missing
}
step annotation

# power at the typical corner
set row_pattern {^\s*([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+(\S+)\s*$}
if {[llength $tiles]} {
    with_output_to_variable text [list report_power -instances [get_cells $tiles] -digits 6]
    puts $text
    set found {}
    foreach line [split $text \n] {
        if {[regexp $row_pattern $line -> internal switching leakage total name]} {
            fact power $name $internal $switching $leakage $total
            lappend found $name
        }
    }
    foreach tile $tiles {
        if {$tile ni $found} { error "no power row for $tile" }
    }
}

with_output_to_variable text {report_power -digits 6}
puts $text
set number {([-0-9.eE+]+)}
if {![regexp -line "^Total\\s+$number\\s+$number\\s+$number\\s+$number" $text -> internal switching leakage total]} {
    error "cannot read the design's total power"
}
fact power design $internal $switching $leakage $total
foreach group {Sequential Combinational Clock Macro Pad} {
    if {![regexp -line "^$group\\s+$number\\s+$number\\s+$number\\s+$number" $text -> internal switching leakage total]} {
        error "no row $group in the power report"
    }
    fact group $group $internal $switching $leakage $total
}
step power

# power of each cell, for the breakdown by unit
if {[info exists ::env(POWER_INSTANCES)] && $::env(POWER_INSTANCES) ne ""} {
    if {[llength $tiles]} { error "the table of each cell is written for the tile alone" }
    set table [open $::env(POWER_INSTANCES) w]
    puts $table [join {instance cell internal_w switching_w leakage_w total_w} \t]
    set scene [sta::cmd_scene]
    foreach cell [get_cells *] {
        puts $table [join [list [get_full_name $cell] [get_property $cell ref_name] {*}[sta::instance_power $cell $scene]] \t]
    }
    close $table
    fact instances $::env(POWER_INSTANCES)
    step instances
}

fact end
close $facts
} message]

if {$status} {
    puts "power_flat: FAIL ($message)"
    exit 1
}
puts "power_flat: done"
