# Bad case: one of the top's registers clocked 100 ps late by a detoured leaf wire

set pin [get_pins {u_status.g_slot[0].value[9]$_DFF_P_/CLK}]
set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
puts "Delaying [get_full_name $driver] -> [get_full_name $pin] by 100 ps"
set_assigned_delay -net -from $driver -to $pin 100
