# Bad case: the top's clock wire to u_slice_1 detoured, 100 ps late

# Find the top's driver of the slice's clock and the slice's first clock loads
set driver {}
set loads {}
set iterator [[get_pins u_slice_1/clk] connected_pin_iterator]
while {[$iterator has_next]} {
  set pin [$iterator next]
  if {[get_property $pin is_hierarchical]} continue
  if {[get_property $pin direction] eq "output"} {
    set driver $pin
  } elseif {[string match u_slice_1/* [get_full_name $pin]]} {
    lappend loads $pin
  }
}
$iterator finish
if {$driver eq "" || ![llength $loads]} {
  error "no clock wire into u_slice_1"
}

# Annotate the long wire on each load
foreach pin $loads {
  puts "Delaying [get_full_name $driver] -> [get_full_name $pin] by 100 ps"
  set_assigned_delay -net -from $driver -to $pin 100
}
