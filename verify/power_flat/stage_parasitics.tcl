# Netlist of a saved stage and its parasitics as estimated from the placement

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}

# design
foreach file [concat [setting STAGE_LIBS] [list [setting STAGE_DB] [setting STAGE_RC]]] {
    if {![file isfile $file] || ![file size $file]} { error "no file $file" }
}
foreach library [setting STAGE_LIBS] { read_liberty $library }
read_db [setting STAGE_DB]

# netlist
# Taps, fill and decap cells have no function, so they stay out, as in the flow's final netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match "CORE_*" [$master getType]] && [$master getType] ne "CORE"} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical [setting STAGE_NETLIST]

# parasitics
# The layer and wire values are the platform's, as the flow's own estimates at placement take them.
source [setting STAGE_RC]
estimate_parasitics -placement -spef_file [setting STAGE_SPEF]
if {![file isfile $::env(STAGE_SPEF)] || ![file size $::env(STAGE_SPEF)]} { error "no SPEF written" }
puts "stage: netlist and parasitics written"
