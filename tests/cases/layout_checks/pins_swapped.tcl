# Bad case: the first two strip ports trade places on the south edge.
set first [lindex [[$block findBTerm {strip_data[0]}] getBPins] 0]
set second [lindex [[$block findBTerm {strip_data[1]}] getBPins] 0]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set first_shape [list [$first_box getTechLayer] [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
set second_shape [list [$second_box getTechLayer] [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
odb::dbBPin_destroy $first
odb::dbBPin_destroy $second
foreach {name shape} [list {strip_data[0]} $second_shape {strip_data[1]} $first_shape] {
    set pin [odb::dbBPin_create [$block findBTerm $name]]
    odb::dbBox_create $pin {*}$shape
    $pin setPlacementStatus PLACED
}
