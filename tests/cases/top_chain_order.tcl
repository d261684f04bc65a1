# Bad case: chain 0 passes u_slice_2 before u_slice_1
set block [ord::get_db_block]
set pins {}
foreach name {u_slice_1 u_slice_2 u_slice_3} {
  set iterm [[$block findInst $name] findITerm {scan_in[0]}]
  dict set pins $name [list $iterm [$iterm getNet]]
  $iterm disconnect
}
lassign [dict get $pins u_slice_1] first_pin first_net
lassign [dict get $pins u_slice_2] second_pin second_net
lassign [dict get $pins u_slice_3] third_pin third_net
$second_pin connect $first_net
$first_pin connect $third_net
$third_pin connect $second_net
