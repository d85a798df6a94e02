# Pins of one hand-off view (an abstract LEF or one Liberty) as the timer and placer read it, one a line

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}

set kind [setting READ_KIND]
set file [setting READ_FILE]
set design [setting READ_DESIGN]
set out [open [setting READ_OUT].new w]
set_thread_count 1

if {$kind eq "lef"} {
    read_lef [setting READ_TECH_LEF]
    read_lef -library $file
    set library [lindex [[ord::get_db] getLibs] end]
    foreach master [$library getMasters] { puts $out "cell\t[$master getName]" }
    set master [$library findMaster $design]
    if {$master eq "NULL" || $master eq ""} { error "$file holds no macro $design" }
    foreach term [$master getMTerms] {
        set use [string tolower [$term getSigType]]
        set direction [string tolower [$term getIoType]]
        if {$use in {power ground}} { set direction $use }
        puts $out "pin\t[$term getName]\t$direction"
    }
} elseif {$kind eq "liberty"} {
    read_liberty $file
    foreach cell [get_lib_cells */*] { puts $out "cell\t[get_name $cell]" }
    set cell [get_lib_cells -quiet */$design]
    if {[llength $cell] != 1} { error "$file holds [llength $cell] cells named $design" }

    # The timer keeps a bus as its bits, so a bus port is written as its members.
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
        set port [$ports next]
        if {[$port has_members]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                set member [$members next]
                puts $out "pin\t[$member name]\t[get_property $member direction]"
            }
            $members finish
        } else {
            puts $out "pin\t[$port name]\t[get_property $port direction]"
        }
    }
    $ports finish
} else {
    error "READ_KIND is $kind, not lef or liberty"
}

close $out
file rename -force [setting READ_OUT].new [setting READ_OUT]
puts "read: $file"
