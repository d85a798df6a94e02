# Bad case: u_tile6 reads the top's parasitics in place of the tile's, so its own nets stay without any.
dict set tile_spefs u_tile6 $top_spef
