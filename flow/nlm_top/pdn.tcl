# Power grid of nlm_top

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M8 and M9 over the whole block, down to the cell rails through M5 to M7
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0

# Vias above M5 are spread to the deck's cut spacing, which the default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles, joined to their M5 straps through M6 and M7
# A tile draws its whole current through the vias where its M5 straps cross these straps, so they
# run at half the core grid's pitch: at 5.4 um they held most of the block's static drop.
define_pdn_grid -name tile -macro -cells nlm_tile -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid tile -layer M7 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.0
add_pdn_connect -grid tile -layers {M5 M6}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid tile -layers {M7 M8} -cut_pitch {0.078 0.078}

# line buffers, joined to their M4 rails through M5
define_pdn_grid -name line_buffer -macro -cells fakeram_256x64 -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid line_buffer -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid line_buffer -layers {M4 M5}
add_pdn_connect -grid line_buffer -layers {M5 M6}
