# Bad case: a supply strap on M6 and a flow setting that routes signals up to M6.
set core [$block getCoreArea]
set strap [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $strap [[ord::get_db_tech] findLayer M6] [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + 288}] STRIPE
dict set settings MAX_ROUTING_LAYER M6
