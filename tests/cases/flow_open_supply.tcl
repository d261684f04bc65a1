# Bad case: one cell's supply pin left open
set expected "supply pins are unconnected"
foreach inst [[ord::get_db_block] getInsts] {
  set iterm [$inst findITerm VDD]
  if {$iterm ne "NULL"} {
    $iterm disconnect
    break
  }
}
check_supplies
