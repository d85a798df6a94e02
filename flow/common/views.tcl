# Timing model of a routed block in one mode at one corner, and its abstract LEF
# One corner per session, because with several loaded the fast model takes the slow clock-to-output times.
set_thread_count $::env(VIEW_THREADS)
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
read_db $::env(VIEW_DB)
set design [[ord::get_db_block] getName]

# mode and constraints
set ::MODE $::env(VIEW_MODE)
set ::env(MODE) $::env(VIEW_MODE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# The model must carry no variation of its own, since the integrator applies it once over the whole chip.
set name ${design}_$::env(VIEW_MODE)_$::env(VIEW_CORNER)
set constraints $::env(VIEW_OUT)/$name.held.sdc
write_sdc -no_timestamp $constraints
set handle [open $constraints]
set held [read $handle]
close $handle
file delete $constraints
if {[regexp -line {^\s*set_timing_derate\M} $held]} { error "the model's constraints still hold set_timing_derate" }
if {[regexp -line {^\s*set_driving_cell\M} $held]} { error "the model's constraints still hold set_driving_cell" }

write_timing_model -library_name $name $::env(VIEW_OUT)/$name.lib
if {$::env(VIEW_LEF)} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/$design.lef
}
