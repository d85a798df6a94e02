# Scan swap for a level with macros: scan_swap.tcl with the macros kept out of the registers it visits
# The line buffers' Liberty makes them registers, and they have no scan twin.
rename all_registers all_registers_and_macros
proc all_registers {args} {
    set block [ord::get_db_block]
    set registers {}
    foreach cell [all_registers_and_macros {*}$args] {
        if {![[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
            lappend registers $cell
        }
    }
    return $registers
}

source [file join [file dirname [info script]] scan_swap.tcl]

rename all_registers {}
rename all_registers_and_macros all_registers
