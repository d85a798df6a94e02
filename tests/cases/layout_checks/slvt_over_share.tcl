# Bad case: every third logic cell swapped to its SLVT twin, a share of about 33%.
set index 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> stem]} continue
    if {[incr index] % 3} continue
    set twin [[ord::get_db] findMaster ${stem}_ASAP7_75t_SL]
    if {$twin ne "NULL"} { $inst swapMaster $twin }
}
