# Bad case: a hold buffer on a fill input whose output drives nothing

set block [ord::get_db_block]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] hold_case_open]
[$buffer findITerm A] connect [[$block findBTerm {fill_data[0]}] getNet]
puts "Added hold_case_open with an open output"
