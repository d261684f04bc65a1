# Top level final database

source [file dirname [info script]]/setup.tcl

# Load the routed top at the slow and the fast corner
set flow(corners) {SS FF}
set ::clock_tree_built 1
read_platform
read_db $::env(RESULTS_DIR)/5_2_route.odb
set_layout_rules

# Fill every gap in the rows
# Plain fill cells only, as a decap cell placed after routing can break spacing to the wires beside it.
# Each threshold in use needs fill of its own implant beside its cells.
filler_placement [concat {*}[lmap vt $flow(thresholds) {
  list FILLER_ASAP7_75t_[string index $vt 0] FILLERxp5_ASAP7_75t_[string index $vt 0]
}]]
global_connect
check_placement -verbose

# Check and save before extraction, which drops the router's patches
check_macros
check_supplies
save_stage 6_final

# Extract the routed wires and read them at both corners
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $flow(corners) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Read the constraints on the extracted wires, as sign-off does
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Report functional timing on the extracted wires
set_case_analysis 0 [get_ports scan_en]
stage_report final {
  report_reference
  report_design_area
  report_clock_skew
  report_slice_clocks
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1
}
