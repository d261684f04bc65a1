# Bad case: one M9 strap drawn 9 nm past the die's south edge
set expected "VSS supply shape reaches past the die"
set block [ord::get_db_block]
set net [$block findNet VSS]
set layer [[$block getTech] findLayer M9]
set swire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $swire $layer 10000 -9 11500 20000 STRIPE
check_supplies_in_die
