# Power of every instance of a final netlist at one corner, in the columns of sign-off's power table

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}

if {[catch {

foreach lib [setting POWER_LIBS] { read_liberty $lib }
read_verilog [setting POWER_NETLIST]
link_design [setting POWER_DESIGN]
read_spef [setting POWER_SPEF]

# The activity file sets every pin that sign-off's power run annotated. Leakage depends on each cell's
# state, so the run takes the same static probabilities and fails on a pin that the file does not name.
# No clock is defined, because a clock's own activity would replace the annotation on the clock network.
if {[info exists ::env(POWER_ACTIVITY)] && $::env(POWER_ACTIVITY) ne ""} {
    namespace eval ::so {}
    source $::env(POWER_ACTIVITY)
    set pins 0
    set missing 0
    set unknown 0
    foreach inst [sta::network_leaf_instances] {
        if {[$inst liberty_cell] eq "NULL"} { error "no Liberty for [get_full_name $inst]" }
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
            incr pins
            if {![info exists ::so::activity([string map {\\ {} / .} [get_full_name $pin]])]} { incr missing }
            if {[lindex [get_property $pin activity] 2] eq "unknown"} { incr unknown }
        }
    }
    puts "activity for [expr {$pins - $missing}] of $pins pins"

    # The analysis reads a macro's output, and every load of its net, from the driver and not from the
    # annotation. Those pins are counted here instead of failed, since the file does name them.
    puts "pins read as unknown after annotation $unknown"
    if {$missing} { error "$missing pins have no activity in [setting POWER_ACTIVITY]" }
}

set table [open [setting POWER_TABLE].new w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set count 0
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    incr count
}
close $table
file rename -force [setting POWER_TABLE].new [setting POWER_TABLE]
puts "instances $count"

} message]} {
    puts "corner power: FAIL ($message)"
    exit 1
}
puts "corner power: written [setting POWER_TABLE]"
exit 0
