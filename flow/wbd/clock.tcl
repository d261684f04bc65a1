# Top level clock tree

source [file dirname [info script]]/setup.tcl
load_stage 3_place

# Build the tree, then time from the mean arrival
# The port budgets count from the registers' mean clock arrival, so the constraints are read again.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} -root_buf BUFx12f_ASAP7_75t_R
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold
detailed_placement
check_placement -verbose

# Check and save
check_macros
check_supplies
estimate_parasitics -placement
stage_report clock {
  report_clock_skew
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
}
save_stage 4_cts
