# Slice placement

source [file dirname [info script]]/setup.tcl
load_stage 2_floorplan

# Time the scan enable as data while placing, with the five cycles that it has in shift
# Held at 0 it would count as a constant, so it would get no buffer tree and shift paths no repair.
release_scan_enable scan_en 5
estimate_parasitics -placement

# Place once for the chains, then stitch them by location
global_placement -timing_driven -routability_driven -density $flow(density)
stitch_scan_chains $flow(scan_chains) scan_in scan_out BUFx2_ASAP7_75t_R $flow(scan_band)
global_connect
save_stage 3_1_global_place

# Buffer the ports and repair slew, load and fan-out
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
check_placement -verbose

# Check and save
check_macros
check_supplies
check_constrained

# Report functional timing with the scan enable held at 0, as sign-off times it
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
stage_report place {
  report_design_area
  report_worst_slack -max
  report_tns
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1
  report_checks -path_delay max -group_path_count 200 -format end -digits 1
}
save_stage 3_place
