# Slice clock tree

source [file dirname [info script]]/setup.tcl

# Load the slow and the fast corner, for setup repair at one and hold repair at the other
set flow(corners) {SS FF}
load_stage 3_place
release_scan_enable scan_en 5

# Estimate clock wires as M5, where the tree runs
# The platform's clock value of 51 ohm/um would overstate the insertion delay, as M5 has 19.
set_wire_rc -clock -layer M5

# Build the tree with bounded skew, and sink clusters of up to 40 registers
# Unbounded, the tree builder spends skew on data paths, and the port registers must stay near the mean arrival.
# At the builder's own cluster size the tree had 332 leaf buffers and an extra branching level between
# the root and the clock gates, and reached the registers 42 ps later than on release 1.3's netlist. The
# top's tree must reach the slice's clock pin early by that insertion delay. Clusters of up to 40 take
# the tree back to one branching level above the gates' leaf buffers, with the same slew at the registers.
set flow(clock_skew) 30
set flow(clock_cluster) 40
build_clock_tree $flow(clock_skew) {} -buf_list $flow(clock_buffers) -root_buf [lindex $flow(clock_buffers) end] \
  -sink_clustering_size $flow(clock_cluster)
set_propagated_clock [all_clocks]

# Bring the SRAM clocks near the registers' mean arrival
# Every SRAM clock pin is behind a clock gate, which the tree clocks as a register. A late SRAM clock
# needs hold buffers on every SRAM input and shortens the paths from its read data.
set ::clock_tree_built 1
balance_macro_clocks [macro_clock_gates] clk SS

# Read the constraints again on the built tree, with its wires estimated
# Port budgets count from the register nearest the mean arrival, which exists only once the tree is
# built, and only the wires' estimate puts the registers in their order.
read_estimated_constraints placement

# Repair setup at the slow corner, then hold at both
# The placement's estimates read setup some 20 to 30 ps worse than sign-off, so the repair aims at
# 45 ps to keep sign-off's worst setup near 68 ps. At 35 ps it left the decoder's run-length sums at
# 61.7 ps, and at 10 ps the aligner's head paths and the padded scan inputs at 50 to 56 ps. Hold is
# padded only where it is under its margin.
set flow(setup_margin) 45
set flow(hold_margin) 8
repair_timing -setup -setup_margin $flow(setup_margin)
repair_hold $flow(hold_margin)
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
  foreach corner $flow(corners) {
    puts [format "Mean clock arrival at %s: %.1f ps" $corner [mean_clock_arrival clk $corner]]
  }
  report_clock_latency -clocks clk
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1
}
save_stage 4_cts
