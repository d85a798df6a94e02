# Bad case: a line-buffer macro placed at the die's corner, outside the core and off the grid.
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
set macro [odb::dbInst_create $block [[ord::get_db] findMaster fakeram_256x64] stray_macro]
$macro setLocation 1 1
$macro setPlacementStatus PLACED
