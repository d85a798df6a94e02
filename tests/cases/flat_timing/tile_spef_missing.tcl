# Bad case: the parasitics named for u_tile5 do not exist.
dict set tile_spefs u_tile5 [file join [file dirname [dict get $tile_spefs u_tile5]] 6_final_u_tile5.spef]
