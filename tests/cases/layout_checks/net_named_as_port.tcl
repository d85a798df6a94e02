# Bad case: the tie net of constant flops takes the name of a scan output that the chain drives.
foreach inst [$block getInsts] {
    if {[string match "TIELO*" [[$inst getMaster] getName]]} break
}
foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { [$iterm getNet] rename {scan_out[1]} }
}
