# Scan flops and clock-gate test enables, after the floorplan
# Every edge-triggered flop becomes its SDFH twin with SE on scan_en; SI stays open until the chains are stitched.
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# flops
set swapped 0
foreach cell [all_registers -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    set master [$inst getMaster]
    if {[$master findMTerm SI] ne "NULL"} continue
    if {[$master findMTerm GCLK] ne "NULL"} continue
    set twin_name [regsub {^DFFHQN} [$master getName] SDFH]
    set twin [$db findMaster $twin_name]
    if {$twin_name eq [$master getName] || $twin eq "NULL"} {
        error "flop [$inst getName] ([$master getName]) has no scan twin"
    }

    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set pins [[$iterm getMTerm] getName] $net }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $pins { [$inst findITerm $pin] connect $net }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}

# clock-gate test enables
# Gates that synthesis added have SE tied low; scan must open every gate in shift.
set gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] eq "NULL" || [$master findMTerm SE] eq "NULL"} continue
    set enable [$inst findITerm SE]
    if {[$enable getNet] ne $scan_enable} {
        $enable disconnect
        $enable connect $scan_enable
        incr gates
    }
}
puts "scan: $swapped flops swapped to scan twins, $gates clock gates joined to scan_en"
