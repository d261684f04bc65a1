# Bad case: repair that buffered far more than planned, 8,000 extra BUFx4f cells

set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
for {set index 0} {$index < 8000} {incr index} {
  odb::dbInst_create [ord::get_db_block] $master extra_buffer_$index
}
puts "Added 8000 cells of [$master getName]"
