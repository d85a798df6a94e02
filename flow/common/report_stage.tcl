# Figures of a saved stage at one corner: slack, worst paths, cells, area and threshold mix
foreach lib $::env(REPORT_LIBS) { read_liberty $lib }
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(REPORT_PROPAGATED)} { set_propagated_clock [all_clocks] }
if {$::env(REPORT_SPEF) ne ""} {
    read_spef $::env(REPORT_SPEF)
} else {
    estimate_parasitics -placement
}

# slack
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count $::env(REPORT_PATHS) -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1

# cells
set block [ord::get_db_block]
set counts [dict create]
set physical 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} { incr physical; continue }
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
    dict incr counts $flavour
}
set logic [tcl::mathop::+ {*}[dict values $counts]]
puts "cells: $logic logic, $physical taps and fill"
dict for {flavour count} $counts { puts [format "threshold %s: %d (%.1f%%)" $flavour $count [expr {100.0 * $count / $logic}]] }
report_design_area
