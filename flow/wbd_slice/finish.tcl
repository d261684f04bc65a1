# Slice final database

source [file dirname [info script]]/setup.tcl

# Load the routed slice at the three corners
set flow(corners) {SS TT FF}
set ::clock_tree_built 1
load_stage 5_2_route
set_propagated_clock [all_clocks]

# Fill every gap in the rows, with each threshold's own fill cells beside its logic
# Plain fill cells only, as a decap cell placed after routing can break spacing to the wires beside it.
filler_placement [lmap vt $flow(thresholds) {string cat FILLER*_ASAP7_75t_ [string index $vt 0]}]
global_connect
check_placement -verbose

# Check and save before extraction, which drops the router's patches
check_macros
check_supplies
save_stage 6_final

# Extract the routed wires and read them at every corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $flow(corners) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Read the constraints on the extracted wires, as sign-off does
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Report functional timing on the extracted wires
stage_report final {
  report_reference
  report_design_area
  report_clock_skew
  foreach corner $flow(corners) {
    puts [format "Mean clock arrival at %s: %.1f ps" $corner [mean_clock_arrival clk $corner]]
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1
}
