# Stream input registers clocked one level up the tree
# The stream input registers sit behind clock gates, which the tree balances as sinks, so some of them
# are clocked a gate's delay after the mean arrival, and hold repair strings buffers on every input bit
# for it, which also eat the inputs' setup. A gate whose output is clocked after the mean arrival at
# the registers takes its clock from the net that drives its leaf buffer instead.
set block [ord::get_db_block]
set arrivals [lmap pin [all_registers -clock_pins] { get_property $pin arrival_max_rise }]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

proc port_clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc port_clock_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# The flops whose data input a net reaches through buffers
proc port_clock_flops {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master findMTerm SI] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
            set output [port_clock_output $inst]
            if {$output ne "NULL"} { lappend found {*}[port_clock_flops $output] }
        }
    }
    return $found
}

# clock gates of the stream input registers
set gates {}
foreach bterm [$block getBTerms] {
    if {![regexp {^(color|mono|disp)_t} [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
    foreach flop [port_clock_flops [$bterm getNet]] {
        set gate [port_clock_driver [[$flop findITerm CLK] getNet]]
        if {$gate eq "NULL" || [[$gate getMaster] findMTerm GCLK] eq "NULL"} continue
        set arrival [get_property [get_pins [$gate getName]/GCLK] arrival_max_rise]
        dict set gates [$gate getName] [list $gate $arrival]
    }
}

# A late gate moves to the input net of the buffer that drives its leaf net.
set moves {}
dict for {name entry} $gates {
    lassign $entry gate arrival
    if {$arrival <= $mean} continue
    set clock [$gate findITerm CLK]
    set buffer [port_clock_driver [$clock getNet]]
    if {$buffer eq "NULL" || ![regexp {^BUF} [[$buffer getMaster] getName]]} continue
    set leaf [$clock getNet]
    $clock disconnect
    $clock connect [[$buffer findITerm A] getNet]
    lappend moves $name $clock $leaf
}
estimate_parasitics -placement

# The clocks check holds port registers within 41.65 ps (5%) of the mean, so a gate that the move takes
# more than 30 ps ahead of it goes back to its leaf net.
set ::port_clock_moved {}
foreach {name clock leaf} $moves {
    if {[get_property [get_pins $name/GCLK] arrival_max_rise] < $mean - 30} {
        $clock disconnect
        $clock connect $leaf
    } else {
        lappend ::port_clock_moved $name
    }
}
set moved [llength $::port_clock_moved]
puts [format "port clock: %d clock gates of stream input registers, %d clocked after the mean arrival (%.1f ps), %d of them moved up one level" \
    [dict size $gates] [expr {[llength $moves] / 3}] $mean $moved]
