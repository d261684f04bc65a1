# Top level placement

source [file dirname [info script]]/setup.tcl
load_stage 2_floorplan
estimate_parasitics -placement

# Place once for the chains
global_placement -timing_driven -routability_driven -density $flow(density)

# Stitch the top's own flops into each chain after the last slice
# The RTL runs chain i from scan_in[i] through the four slices to scan_out[i], so every
# slice's scan input is driven as in the RTL, and the top's segment is cut in between the last
# slice and the output port. Each chain takes one stripe of the flops, sorted north to south,
# and runs east to west along its lower half and back along its upper half, so that it starts
# near the last slice's scan pins and ends near the scan outputs at the east end of the north
# edge.
set block [ord::get_db_block]
set last_slice [lindex [instances_of wbd_slice] end]
set flops [lsort -integer -decreasing -index 2 [scan_flops]]
set total [llength $flops]
set first 0
for {set chain 0} {$chain < $flow(scan_chains)} {incr chain} {
  set last [expr {($chain + 1) * $total / $flow(scan_chains) - 1}]
  set stripe [lrange $flops $first $last]
  set first [expr {$last + 1}]
  set middle [expr {[llength $stripe] / 2}]
  set order [concat [lsort -integer -decreasing -index 1 [lrange $stripe $middle end]] \
    [lsort -integer -index 1 [lrange $stripe 0 [expr {$middle - 1}]]]]

  # Hang the segment from the last slice's scan output, then move the output port to its end
  # Placement may have buffered the port's net; once the segment loads the slice's net, taking the
  # port off removes that buffer and stops at the slice.
  set output [$block findBTerm "scan_out\[$chain\]"]
  set net [[$last_slice findITerm "scan_out\[$chain\]"] getNet]
  if {$net eq "NULL"} {
    error "[$last_slice getName]/scan_out\[$chain\] drives no net"
  }
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }
  release_port $output
  $output connect $net
  puts "Chain $chain: the four slices, then [llength $order] top flip-flops"
}
global_connect
save_stage 3_1_global_place

# Buffer every port and repair slew, load and fan-out
estimate_parasitics -placement
buffer_ports

# Buffer the scan enable and build its tree
# The functional constraints hold it at 0, so port buffering and repair would pass it by and
# leave one net on every scan flop and clock gate.
unset_case_analysis [get_ports scan_en]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_en -buffer_name scan_en_port -net_name scan_en_tree
repair_design
set_case_analysis 0 [get_ports scan_en]

# Repair setup on the placed wires
# The reset register alone feeds every top flop and the four slices' reset pins, hundreds of
# microns apart, and a tree built only for slew and load puts the far slices a cycle away.
repair_timing -setup
detailed_placement
check_placement -verbose

# Check and save
check_macros
check_supplies
check_constrained
estimate_parasitics -placement
stage_report place {
  report_design_area
  report_worst_slack -max
  report_tns
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1
}
save_stage 3_place
