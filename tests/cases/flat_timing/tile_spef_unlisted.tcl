# Bad case: u_tile2 has no entry in the list of parasitics files.
dict unset tile_spefs u_tile2
