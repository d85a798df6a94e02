# Bad case: a VDD strap on M5 runs down to the die edge across the pins.
set pin_box [lindex [[lindex [[$block findBTerm {strip_data[1]}] getBPins] 0] getBoxes] 0]
set strap [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $strap [[ord::get_db_tech] findLayer M5] [expr {[$pin_box xMin] - 100}] 0 [expr {[$pin_box xMin] + 20}] 20000 STRIPE
