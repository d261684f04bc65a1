# Top level clock tree

source [file dirname [info script]]/setup.tcl

# Load the slow and the fast corner, for setup repair at one and hold repair at the other
set flow(corners) {SS FF}

# Give the tree builder slice views whose clock tree paths hold the mean insertion delay
# The timing model takes the clock pin's clock tree path from the slice's latest sink, its SRAM clock
# pins included, about 100 ps past the mean of its registers at SS, and the builder balances the slice
# to that path. Each table is shifted so that it starts at the mean that the slice's views record.
# The data arcs stay as written, so the views time the design exactly as the slice's own.
set tree_views $::env(RESULTS_DIR)/tree_views
file mkdir $tree_views
file copy -force $flow(slice_views)/wbd_slice.lef $tree_views
foreach corner $flow(corners) {
  file copy -force $flow(slice_views)/wbd_slice_${corner}_insertion.tcl $tree_views
  source $flow(slice_views)/wbd_slice_${corner}_insertion.tcl
  set channel [open $flow(slice_views)/wbd_slice_$corner.lib]
  set text [read $channel]
  close $channel
  set start [string first {pin("clk")} $text]
  set end [string first "    pin(" $text [expr {$start + 1}]]
  set clock_pin [string range $text $start [expr {$end - 1}]]
  set position 0
  set tables 0
  while {[set position [string first _clock_tree_path\; $clock_pin $position]] >= 0} {
    foreach edge {rise fall} {
      regexp -start $position -indices {values\("([^"]*)"\)} $clock_pin -> range
      set numbers [split [string range $clock_pin {*}$range] ,]
      set offset [expr {[lindex $numbers 0] - $slice_clock_insertion($corner)}]
      set moved [join [lmap number $numbers {format %.2f [expr {$number - $offset}]}] ,]
      set clock_pin [string replace $clock_pin {*}$range $moved]
      set position [expr {[lindex $range 0] + [string length $moved]}]
      incr tables
    }
  }
  if {$tables != 4} {
    error "the $corner view of the slice has $tables clock tree path tables on its clock pin, not 4"
  }
  set channel [open $tree_views/wbd_slice_$corner.lib w]
  puts -nonewline $channel [string replace $text $start [expr {$end - 1}] $clock_pin]
  close $channel
}
set flow(slice_views) $tree_views
load_stage 3_place
release_scan_enable scan_en 5

# Take the store banks' clock pins off the clock net while the tree is built
# The tree builder would put the banks on a macro tree of their own, clocked well before the registers.
set bank_clocks [detach_macro_clocks clk fakeram7_256x256]

# Choose the tree's cells, skew bound and slew aim
# The three buffer sizes span a delay cell to the root's driver, which is the strongest. Without a
# skew bound the builder spends skew on data paths, while the port registers must stay within
# sign-off's 50 ps of the mean arrival, so it is bounded to 30 ps. The slew aim is explained below.
set flow(clock_buffers) {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set flow(clock_skew) 30
set flow(clock_slew) 55

# Build one tree from the clock pin at the north edge centre, with bounded skew and a slew aim
# The slices stay on the net as sinks. Their timing views carry the slice's own insertion delay as the
# clock pin's clock tree path, so the builder reaches each slice pin early by about that delay.
# With the libraries' slew aim the builder drew 403 to 427 cells in 11 to 13 levels on three
# placements of this floorplan, and 2.0 to 2.15 mW in the sustained run. An aim at SS trades the
# tree's latency against its power, and the latency moves by tens of picoseconds between placements.
# On this placement, with wire estimates that foretell extraction, aims of 45, 50, 55 and 60 ps put
# the registers' mean at 482.8, 481.2, 472.6 and 464.9 ps at SS, with the registers' clock slewing at
# up to 44.1, 47.6, 45.3 and 58.6 ps. The mean must stay at 481.8 ps or less after extraction, which
# reads about 4.5 ps later than these estimates, and 60 ps leaves little of sign-off's 60 ps limit on
# the registers' clock slew, so the tree aims at 55 ps.
build_clock_tree $flow(clock_skew) $flow(clock_slew) -buf_list $flow(clock_buffers) -root_buf [lindex $flow(clock_buffers) end] \
  -apply_ndr half
set_propagated_clock [all_clocks]

# Hang the bank clock pins on buffers of their own beside the banks, fed from above the nearest leaf
# Each buffer is then fed from higher in the tree while that brings its bank nearer the registers'
# mean arrival at SS. A bank clock on a plain leaf came 90 ps late, and some 1,100 bank inputs
# then needed hold buffers for the bank's 50 ps hold time. Each buffer stands 2 um outside the
# bank's pin edge.
set flow(bank_clock_gap) 2.0
set bank_buffers [attach_macro_clocks $bank_clocks clk $flow(bank_clock_gap)]
global_connect
set ::clock_tree_built 1
balance_macro_clocks $bank_buffers clk SS

# Tune each bank clock with a delay buffer, or from one level higher, towards the registers' mean
# The banks are fed one after another, so a later bank on the same net slowed an earlier one: two
# banks stood 34 ps late at SS after the step above, and a bank's 50 ps hold time then left 0.7 ps of
# hold at FF on its write data. Each bank takes the choice nearest the mean over SS and FF, in two
# passes, since each choice loads the net of the others again. The delay buffers are held against
# later repair, as are the banks' own clock buffers.
proc bank_offset {sink} {
  set offset 0.0
  foreach corner {SS FF} {
    set offset [expr {$offset + abs([clock_arrival_at $sink $corner] - [mean_clock_arrival clk $corner])}]
  }
  return $offset
}
proc try_bank_feed {buffer sink net size} {
  global flow
  set block [ord::get_db_block]
  set input [clock_input $buffer]
  $input disconnect
  $input connect $net
  set delay ""
  if {$size ne ""} {
    set location [lmap value [$buffer getLocation] {expr {$value / double([$block getDbUnitsPerMicron])}}]
    set delay [$block findInst [get_full_name [insert_buffer -buffer_cell $size -load_pins [get_pins [$buffer getName]/A] \
      -location $location -buffer_name [$buffer getName]_delay]]]
  }
  estimate_parasitics -placement
  return [list [bank_offset $sink] $delay]
}
proc undo_bank_feed {buffer delay net} {
  if {$delay ne ""} {
    set output [[$delay findITerm Y] getNet]
    set input [clock_input $buffer]
    $input disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output
  }
  set input [clock_input $buffer]
  $input disconnect
  $input connect $net
}
set flow(bank_clock_passes) 2
for {set pass 1} {$pass <= $flow(bank_clock_passes)} {incr pass} {
  foreach triple $bank_buffers {
    lassign $triple buffer inst pin
    set sink [$inst getName]/$pin
    set net [[clock_input $buffer] getNet]
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal] && [string match "[$buffer getName]_delay*" [[$candidate getInst] getName]]} {
        undo_bank_feed $buffer [$candidate getInst] [[clock_input [$candidate getInst]] getNet]
        set net [[clock_input $buffer] getNet]
        break
      }
    }
    set higher ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal] && [drives_clock [$candidate getInst]]} {
        set higher [[clock_input [$candidate getInst]] getNet]
      }
    }
    estimate_parasitics -placement
    set best [list [bank_offset $sink] $net ""]
    foreach feed [concat [list $net] [expr {$higher eq "" || [$higher getSigType] ne "CLOCK" ? {} : [list $higher]}]] {
      foreach size [concat [list ""] $flow(clock_buffers)] {
        if {$feed eq $net && $size eq ""} continue
        lassign [try_bank_feed $buffer $sink $feed $size] trial delay
        if {$trial < [lindex $best 0]} {
          set best [list $trial $feed $size]
        }
        undo_bank_feed $buffer $delay $net
      }
    }
    lassign $best trial feed size
    lassign [try_bank_feed $buffer $sink $feed $size] trial delay
    puts [format "Clock of %s, pass %d: %.1f ps off the mean over SS and FF, fed from %s%s" [$inst getName] $pass $trial \
      [$feed getName] [expr {$size eq "" ? "" : " through a $size"}]]
  }
}
foreach triple $bank_buffers {
  set buffer [lindex $triple 0]
  set_dont_touch [get_cells [$buffer getName]]
  foreach candidate [[[clock_input $buffer] getNet] getITerms] {
    if {[$candidate isOutputSignal] && [string match "[$buffer getName]_delay*" [[$candidate getInst] getName]]} {
      set_dont_touch [get_cells [[$candidate getInst] getName]]
    }
  }
}

# Give a branch buffer of the smallest size the strongest size where it slews slower than the strongest
# The builder leaves its smallest buffer on some branches that drive several buffers or registers. One
# such BUFx4 drove 25 fF with a 110 ps slew and put 177 registers, 16 of them at ports, 60 ps after the
# mean arrival, past sign-off's 50 ps for port registers. Sizing up every such branch cost a fifth of
# the tree's power in a build whose worst of them slewed no slower than the strongest buffers, so only
# the branches over that slew at SS are sized up. A buffer that drives one load stays as it is, since
# the builder uses those as delays. The bank clocks are fed from higher in the tree first, since that
# gave one BUFx4 three loads after it had been passed over, with a 102 ps slew and four fill-port
# registers 54.6 ps late. The strongest buffers' slowest slew rose to 90 ps on one tree, which would
# let any branch through, so the threshold is capped at a fifth over the slew aim.
set block [ord::get_db_block]
set smallest [lindex $flow(clock_buffers) 0]
set strongest [lindex $flow(clock_buffers) end]
estimate_parasitics -placement
set slew_limit 0.0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] && [[$inst getMaster] getName] eq $strongest} {
    set slew_limit [expr {max($slew_limit, [get_property [get_pins [$inst getName]/Y] slew_max])}]
  }
}
set slew_limit [expr {min($slew_limit, 1.2 * $flow(clock_slew))}]
set resized 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] || [[$inst getMaster] getName] ne $smallest} {
    continue
  }
  set loads [llength [lsearch -all -inline -not [lmap pin [[[$inst findITerm Y] getNet] getITerms] {$pin isInputSignal}] 0]]
  if {$loads > 1 && [get_property [get_pins [$inst getName]/Y] slew_max] > $slew_limit} {
    $inst swapMaster [[ord::get_db] findMaster $strongest]
    incr resized
  }
}
puts [format "Resize threshold for branch buffers at SS: %.1f ps" $slew_limit]
puts "Clock branch buffers resized: $resized"

# Read the constraints again on the built tree, with its wires estimated
# Port budgets count from the register nearest the mean arrival, which exists only once the tree is
# built, and only the wires' estimate puts the registers in their order.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $::env(SDC_FILE)
release_scan_enable scan_en 5
bound_slice_scan_enable
report_reference

# Trim each slice's clock pin with whole buffers towards the top's mean arrival
# The builder balances at one corner on its own estimates, which leaves a slice's registers up to
# some 30 ps off the top's mean. A buffer is kept while it brings the worst offset over both corners
# closer to zero, and is held against later repair. The smallest buffer gives the finest step.
set flow(slice_clock_buffer) BUFx4_ASAP7_75t_R
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc worst_slice_offset {name} {
  global flow
  set worst 0.0
  foreach corner $flow(corners) {
    lassign [dict get [lindex [slice_clock_offsets $corner] 1] $name] pin offset
    set worst [expr {max($worst, abs($offset))}]
  }
  return $worst
}
foreach inst [instances_of wbd_slice] {
  set name [$inst getName]
  set box [[$inst findITerm clk] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[[$inst getBBox] yMax] / double($dbu) + 1.0}]]
  set worst [worst_slice_offset $name]
  set kept {}
  while 1 {
    set buffer [$block findInst [get_full_name [insert_buffer -buffer_cell $flow(slice_clock_buffer) \
      -load_pins [get_pins $name/clk] -location $location -buffer_name ${name}_clock -net_name ${name}_clock]]]
    estimate_parasitics -placement
    set trial [worst_slice_offset $name]
    puts [format "%s: worst offset %.1f ps with %d clock buffers, %.1f ps with one more" $name $worst [llength $kept] $trial]
    if {$trial < $worst} {
      set worst $trial
      lappend kept [$buffer getName]
      continue
    }

    # Take the last buffer out again
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    set pin [$inst findITerm clk]
    $pin disconnect
    $pin connect $input
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    estimate_parasitics -placement
    break
  }
  foreach kept_buffer $kept {
    set_dont_touch [get_cells $kept_buffer]
  }
  puts [format "%s: %d clock buffers ahead of the slice, worst offset %.1f ps" $name [llength $kept] $worst]
}
report_slice_clocks

# Reorder each chain's top segment by clock leaf before hold repair
source [file dirname [info script]]/restitch.tcl
restitch_by_clock_leaf $flow(scan_chains) [lindex [instances_of wbd_slice] end]
estimate_parasitics -placement

# Repair setup at the slow corner, then hold at both
set flow(hold_margin) 8
repair_timing -setup -setup_margin $flow(setup_margin)
repair_hold_with_delay_cells $flow(hold_margin)
buffer_bare_inputs
detailed_placement
check_placement -verbose

# Check and save
check_macros
check_supplies
check_constrained

# Report functional timing with the scan enable held at 0, as sign-off times it
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
stage_report clock {
  report_reference
  report_design_area
  report_clock_skew
  report_clock_latency -clock clk
  report_clock_latency -clock clk -include_internal_latency
  report_slice_clocks
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1
}
save_stage 4_cts
