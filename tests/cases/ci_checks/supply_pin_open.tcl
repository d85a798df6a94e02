# Bad case: the VDD pin of one cell taken off its net.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} break
}
[$inst findITerm VDD] disconnect
