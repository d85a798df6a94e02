# Bad case: the tile's timing view named for the session does not exist.
set tile_view [file join [file dirname $tile_view] nlm_tile_$corner.missing.lib]
