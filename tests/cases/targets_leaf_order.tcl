# Bad case: two leaf pins of port 0 swapped
set block [ord::get_db_block]
set first [lindex [[$block findBTerm {leaf0_data[0]}] getBPins] 0]
set second [lindex [[$block findBTerm {leaf0_data[1]}] getBPins] 0]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set layer [$first_box getTechLayer]
set one [list [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
set two [list [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
odb::dbBox_destroy $first_box
odb::dbBox_destroy $second_box
odb::dbBox_create $first $layer {*}$two
odb::dbBox_create $second $layer {*}$one
