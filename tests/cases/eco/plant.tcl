# Bad case: violations planted in a copy of a clean routed database, which is then routed again
# The three worst setup paths at SS get the slowest twin of each cell, the three worst hold paths at FF
# lose their hold buffers, and the net with the most buffered loads loses its buffers to its driver.
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(ECO_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set ::MODE func
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RULES)
write_spef $::env(ECO_SPEF)
read_spef $::env(ECO_SPEF)

proc data_cells {path_end} {
    set cells {}
    foreach pin [[$path_end path] pins] {
        if {[sta::is_clock $pin]} break
        set name [get_full_name [$pin instance]]
        if {$name ni $cells} { lappend cells $name }
    }
    return [lrange $cells 1 end-1]
}

proc bypass {block inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    return $input
}

global_route -start_incremental
set rewired {}

# The slowest twin is RVT at the smallest whole drive.
proc weaken {inst} {
    if {![regexp {^(.*?)x\d+f?_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> stem]} { return 0 }
    foreach drive {1 2 3 4} {
        set twin [[ord::get_db] findMaster ${stem}x${drive}_ASAP7_75t_R]
        if {$twin ne "NULL"} break
    }
    if {$twin eq "NULL" || $twin eq [$inst getMaster]} { return 0 }
    $inst swapMaster $twin
    foreach iterm [$inst getITerms] { if {[$iterm getNet] ne "NULL"} { dict set ::rewired [[$iterm getNet] getName] 1 } }
    return 1
}

# setup
set weakened 0
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 3 -endpoint_path_count 1 -sort_by_slack] {
    foreach name [data_cells $path_end] { incr weakened [weaken [$block findInst $name]] }
}

# hold: the buffers that repair put on the paths
set removed 0
foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 3 -endpoint_path_count 1 -sort_by_slack] {
    foreach name [data_cells $path_end] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![string match hold* $name]} continue
        dict set rewired [[bypass $block $inst] getName] 1
        incr removed
    }
}

# load: the timed net whose driver feeds the most loads through buffers takes them all directly
set best_net NULL
set best_loads 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    if {[get_property [get_pins [$driver getName]] slack_max] eq "INF"} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL" && ![llength [$output getBTerms]]} { incr loads [expr {[$output getITermCount] - 1}] }
    }
    if {$loads > $best_loads} { set best_net $net; set best_loads $loads }
}
set buffers 0
foreach iterm [$best_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    bypass $block $inst
    incr buffers
}
dict set rewired [$best_net getName] 1
set driver [[$best_net getFirstOutput] getInst]
set driver_master [[$driver getMaster] getName]
weaken $driver

# routing
dict for {name flag} $rewired {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC) -verbose 0
puts "plant: $weakened cells weakened on setup paths, $removed hold buffers removed,\
    [$best_net getName] takes $best_loads loads after $buffers buffers removed, from [[$driver getMaster] getName] in place of $driver_master"
write_db $::env(ECO_OUT)
