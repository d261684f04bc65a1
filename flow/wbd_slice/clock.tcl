# Slice clock tree

source [file dirname [info script]]/setup.tcl
load_stage 3_place
release_scan_enable scan_en 5

# Build the tree
clock_tree_synthesis -buf_list $flow(clock_buffers) -root_buf [lindex $flow(clock_buffers) end]
set_propagated_clock [all_clocks]

# Read the constraints again on the built tree
# Port budgets count from the registers' mean arrival, which exists only once the tree is built.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
release_scan_enable scan_en 5

# Repair setup, then hold
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold
detailed_placement
check_placement -verbose

# Check and save
check_macros
check_supplies
check_constrained
save_stage 4_cts
