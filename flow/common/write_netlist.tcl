# Netlist of a saved stage, and a copy without the listed output ports for the equivalence check
# The copy drops ports that the RTL ties off and layout drives (the scan outputs once the chains are
# stitched); the cells behind them stay and drive nothing.
read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# A bad case under tests/cases changes the database here, in memory only.
if {[info exists ::env(NETLIST_CASE)] && $::env(NETLIST_CASE) ne ""} {
    puts "case: $::env(NETLIST_CASE)"
    source $::env(NETLIST_CASE)
}
write_verilog $::env(NETLIST_OUT)

if {[info exists ::env(NETLIST_CHECK_OUT)]} {
    set removed 0
    foreach pattern $::env(NETLIST_REMOVE_PORTS) {
        foreach bterm [$block getBTerms] {
            if {![string match $pattern [$bterm getName]]} continue
            if {[$bterm getIoType] ne "OUTPUT"} { error "port [$bterm getName] is no output" }
            odb::dbBTerm_destroy $bterm
            incr removed
        }
    }
    if {!$removed} { error "no port matches $::env(NETLIST_REMOVE_PORTS)" }
    # Taps and other cells without function stay out of the copy.
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[string match "CORE_*" [$master getType]] && [$master getType] ne "CORE"} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells $physical $::env(NETLIST_CHECK_OUT)
    puts "netlist: $removed ports left out of the copy"
}
