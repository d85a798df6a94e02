# Bad case: one two-input AND in the placed netlist becomes an OR.
foreach inst [$block getInsts] {
    if {[string match "AND2x2_ASAP7_75t_*" [[$inst getMaster] getName]]} break
}
$inst swapMaster [[ord::get_db] findMaster [regsub {^AND2} [[$inst getMaster] getName] OR2]]
puts "case: [$inst getName] is now [[$inst getMaster] getName]"
