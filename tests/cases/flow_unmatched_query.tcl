# Bad case: a constraint whose port name matches nothing
set expected "matches nothing"
read_constraints [file rootname [info script]].sdc
