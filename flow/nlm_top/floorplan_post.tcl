# Scan flops after the floorplan, then the constraints again

source $::env(SCAN_SWAP_TCL)

# Synthesis tied the test enables of its clock gates low. Once they are on scan_en those tie cells
# drive nothing, so they go.
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_TIELOW CORE_TIEHIGH}} continue
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net ne "NULL" && ([$net getITermCount] > 1 || [llength [$net getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
    incr removed
}
puts "floorplan: $removed unloaded tie cells removed"

# The scan swap makes every flop anew, and the timer drops the exceptions that named the old ones.
read_sdc $::env(CONSTRAINTS_SDC)

# Settings of the layout tool's own, which the tool layer names, stay in the database for every later stage.
if {[info exists ::env(LAYOUT_TOOL_TCL)] && $::env(LAYOUT_TOOL_TCL) ne ""} {
    source $::env(LAYOUT_TOOL_TCL)
}
