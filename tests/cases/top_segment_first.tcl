# Bad case: the first flop of chain 0's own segment moved ahead of u_slice_0, as the top's
# segment stood before the chains ran through the slices first
set block [ord::get_db_block]

# Find the scan input pin that a net reaches through buffers
proc first_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set found [first_scan_input [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set slice_input [[$block findInst u_slice_0] findITerm {scan_in[0]}]
set input_net [$slice_input getNet]
set first [first_scan_input [[[$block findInst u_slice_3] findITerm {scan_out[0]}] getNet]]
if {$first eq ""} {
  error "bad case: no flop after u_slice_3/scan_out\[0\]"
}
set flop [$first getInst]
set segment_net [$first getNet]
set next [first_scan_input [[$flop findITerm QN] getNet]]

# Take the flop out of the segment and put it between the input port and u_slice_0
$first disconnect
$first connect $input_net
$slice_input disconnect
$slice_input connect [[$flop findITerm QN] getNet]
if {$next ne ""} {
  $next disconnect
  $next connect $segment_net
}
