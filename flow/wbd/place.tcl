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

# Drive each long scan link between two slices through evenly spaced repeaters
# Scan pins stand together near one end of a slice's north edge, so the link from u_slice_0 to
# u_slice_1, and from u_slice_2 to u_slice_3 under mirroring, runs some 208 um along the
# crossbar band. Left to repair it became a chain of 14 small buffers (420 ps at SS), and the
# link from u_slice_2 missed the 560 ps scan_out budget by 19.7 ps in flat timing. Repeaters
# of BUFx8 every 35 um still took 280 ps, so strong repeaters stand about 42 um apart (four on
# the 208 um link), and the links are held against later repair.
set dbu [$block getDbUnitsPerMicron]
set repeaters {}
set links {}
foreach {from to} [list {*}[lrange [instances_of wbd_slice] 0 1] {*}[lrange [instances_of wbd_slice] 2 3]] {
  set y [expr {[[$from getBBox] yMax] / double($dbu) + $flow(scan_link_rise)}]
  for {set chain 0} {$chain < $flow(scan_chains)} {incr chain} {
    set source [$from findITerm "scan_out\[$chain\]"]
    set sink [$to findITerm "scan_in\[$chain\]"]
    set x0 [expr {([[$source getBBox] xMin] + [[$source getBBox] xMax]) / 2.0 / $dbu}]
    set x1 [expr {([[$sink getBBox] xMin] + [[$sink getBBox] xMax]) / 2.0 / $dbu}]
    set count [expr {int(ceil(abs($x1 - $x0) / $flow(scan_link_spacing))) - 1}]

    # Take out the buffers that placement put on the link
    set net [$source getNet]
    set driver_net $net
    while {[$sink getNet] ne $driver_net} {
      set next ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set next [$iterm getInst]
        }
      }
      if {$next eq ""} {
        error "the scan link from [$from getName] to [$to getName] on chain $chain passes other than buffers"
      }
      set net [[$next findITerm Y] getNet]
      odb::dbInst_destroy $next
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $driver_net
      }
      odb::dbNet_destroy $net
      set net $driver_net
    }
    set net [$driver_net getName]
    lappend links $net
    for {set index 1} {$index <= $count} {incr index} {
      set x [expr {$x0 + ($x1 - $x0) * $index / ($count + 1)}]
      set name scan_link_[$from getName]_${chain}_$index
      set buffer [$block findInst [get_full_name [insert_buffer -buffer_cell $flow(scan_link_buffer) -net $net \
        -location [list $x $y] -buffer_name $name -net_name ${name}_out]]]
      set net [[[$buffer findITerm Y] getNet] getName]
      lappend repeaters [$buffer getName]
      lappend links $net
    }
  }
}
puts "Scan link repeaters: [llength $repeaters]"

# Feed each slice's reset pin from the root of the reset tree through repeaters of its own
# The reset register stands between the store banks, and the far slices' reset pins sat at the
# end of a tree 12 buffers deep; u_slice_0's rst_n then arrived 15.9 ps outside its 640 ps
# budget in flat timing, although the whole path met the clock.
set reset_root ""
foreach inst [instances_of wbd_slice] {
  set sink [$inst findITerm rst_n]
  set net [$sink getNet]
  while 1 {
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$reset_root ne "" && $net ne $reset_root} {
    error "the slices' reset pins hang from different nets"
  }
  set reset_root $net
  set box [$driver getBBox]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set box [$sink getBBox]
  set x1 [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y1 [expr {[$box yMax] / double($dbu) + $flow(scan_link_rise)}]
  set count [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $flow(scan_link_spacing)))}]
  $sink disconnect
  set previous $net
  for {set index 1} {$index <= $count} {incr index} {
    set name reset_branch_[$inst getName]_$index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $flow(scan_link_buffer)] $name]
    set fraction [expr {double($index) / ($count + 1)}]
    $buffer setLocation [expr {round(($x0 + ($x1 - $x0) * $fraction) * $dbu)}] \
      [expr {round(($y0 + ($y1 - $y0) * $fraction) * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm Y] connect $previous
    lappend repeaters $name
    lappend links ${name}_out
  }
  $sink connect $previous
  puts "[$inst getName]: reset pin fed through $count repeaters"
}
foreach name $repeaters {
  set_dont_touch [get_cells $name]
}
foreach name $links {
  set_dont_touch [get_nets $name]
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
buffer_bare_inputs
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
