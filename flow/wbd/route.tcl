# Top level routing

source [file dirname [info script]]/setup.tcl
set step $::env(ROUTE_STEP)

# Load the slow and the fast corner on the built tree
set flow(corners) {SS FF}
set ::clock_tree_built 1
read_platform
read_db $::env(RESULTS_DIR)/[expr {$step eq "global" ? "4_cts" : "5_1_global_route"}].odb
set_layout_rules

# Leave a share of each layer free for the detailed router
set_global_routing_layer_adjustment $flow(signal_layers) $flow(route_adjustment)

if {$step eq "global"} {
  # Route globally and time on the routes
  # The constraints are read on the placement's estimates, since the router weighs each net by its slack.
  read_estimated_constraints placement
  bound_slice_scan_enable
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -allow_congestion -verbose
  estimate_parasitics -global_routing
  stage_report global_route_before_repair {
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -violators
  }

  # Repair setup on the global routes, then route the changed nets again
  # Hold is repaired at the clock stage and on the extracted routes, not here. Slew and load are
  # repaired only where a limit is broken. Run on routes that broke none, the repair
  # buffered 14,000 nets that met their limits narrowly and lost 280 ps of setup in the crossbar band.
  global_route -start_incremental
  with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
  if {[string trim $limits] ne ""} {
    repair_design
  }
  repair_timing -setup -setup_margin $flow(setup_margin)
  buffer_bare_inputs
  detailed_placement
  with_output_to_variable route_messages {
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
  }
  puts -nonewline $route_messages
  check_placement -verbose

  # Report functional timing with the scan enable held at 0, as sign-off times it
  set_case_analysis 0 [get_ports scan_en]
  estimate_parasitics -global_routing
  stage_report global_route {
    report_reference
    puts [join [regexp -all -inline {GRT-90(?:10|38)\][^\n]*} $route_messages] \n]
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
  save_stage 5_1_global_route
  exit
}

# Start the detailed route only with no overflow and setup nearly met
# The global router counts overflow against the capacity left after the adjustment, and says for each
# over-full gcell edge whether tracks are still free on it. Only edges short of tracks overflow.
set report [open $::env(REPORTS_DIR)/global_route.rpt]
set text [read $report]
close $report
if {[regexp {all have free tracks} $text] || ![regexp {GRT-90} $text]} {
  set short 0
} elseif {![regexp {(\d+) edges short of tracks[^\n]*\n(?!.*short of tracks)} $text -> short]} {
  error "the global route report states no overflow figure, see $::env(REPORTS_DIR)/global_route.rpt"
}
if {$short > 0} {
  error "the global route leaves $short gcell edges short of tracks, see $::env(REPORTS_DIR)/congestion.rpt"
}
read_estimated_constraints global_routing
set_case_analysis 0 [get_ports scan_en]
set worst [worst_slack -max]
if {$worst < $flow(route_setup_floor)} {
  error "setup misses by [expr {-$worst}] ps on the global routes, more than [expr {-$flow(route_setup_floor)}] ps"
}
puts "Global route: no gcell edge short of tracks, worst setup slack $worst ps"
release_scan_enable scan_en 5
bound_slice_scan_enable

# Route in detail
detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt -verbose 1

# Repair setup and hold once more on the extracted wires, then route the changed nets again
# The estimates of the global routes leave hold within a few ps at the input ports and scan paths,
# where extracted wires can take it below zero.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/5_2_route_repair.spef
foreach corner $flow(corners) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_repair.spef
}
global_route -start_incremental
repair_timing -setup -setup_margin $flow(routed_setup_margin)
repair_hold_with_delay_cells $flow(routed_hold_margin)
buffer_bare_inputs
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt -verbose 1

# Count the router's markers and the antenna faults
set report [open $::env(REPORTS_DIR)/route_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
stage_report route {
  report_reference
  puts "Router violations: $markers"
  puts "Antenna violations: [check_antennas -report_file $::env(REPORTS_DIR)/antenna.rpt]"
  report_design_area
}
save_stage 5_2_route
