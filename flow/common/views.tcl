# Timing view of a routed block at one corner, and its abstract LEF
# One corner per session, because with several loaded the fast view takes the slow clock-to-output times.
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(VIEW_DB)
set design [[ord::get_db_block] getName]

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name ${design}_$::env(VIEW_CORNER) $::env(VIEW_OUT)/${design}_$::env(VIEW_CORNER).lib
if {$::env(VIEW_LEF)} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/$design.lef
}
