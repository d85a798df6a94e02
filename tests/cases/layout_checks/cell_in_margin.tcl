# Bad case: one cell moved into the south margin, under the pins.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} break
}
$inst setLocation [[$block getCoreArea] xMin] 0
