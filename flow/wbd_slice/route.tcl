# Slice routing

source [file dirname [info script]]/setup.tcl
set step $::env(ROUTE_STEP)

# Load the slow and the fast corner on the built tree
set flow(corners) {SS FF}
set ::clock_tree_built 1
load_stage [expr {$step eq "global" ? "4_cts" : "5_1_global_route"}]
set_propagated_clock [all_clocks]
release_scan_enable scan_en 5

# Leave a share of each layer free for the detailed router
# The leaf pins stand at 0.16 um on the south edge, so M2 to M4 near them carry the densest wiring.
set_global_routing_layer_adjustment M2-M3 0.30
set_global_routing_layer_adjustment M4-M6 0.20

if {$step eq "global"} {
  # Route globally and time on the routes
  # The constraints are read on the placement's estimates, since the router weighs each net by its slack.
  read_estimated_constraints placement
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -allow_congestion -verbose
  estimate_parasitics -global_routing
  stage_report global_route_before_repair {
    report_worst_slack -max
    report_worst_slack -min
    report_tns
  }

  # Repair setup and hold on the global routes, then route the changed nets again
  # Setup aims at 40 ps for the reason given at the clock stage. Hold aims at 10 ps: the detailed
  # route took up to 4.2 ps from the global routes' hold, and sign-off 1 ps more (2.85 ps at FF
  # between two registers of the delivery tree with 8 ps here). Input ports' hold is repaired 6 ps past
  # the margin: at FF sign-off counts their delays from a register about 5 ps earlier than this
  # session's, and a scan input missed hold by 0.8 ps at sign-off with 8 ps here. The scan inputs'
  # setup lies between their 680 ps budget and that repair, and one of them kept 26 ps of hold at FF
  # with four delay cells and 45.5 ps of setup at sign-off: on ports with under 75 ps of setup, delay
  # cells are taken out where 6 ps past the guard remain. The hold repair had also left a scan input's
  # two-fold input buffer alone on a long wire, at 11 ps of setup here: such ports get a four- or six-fold one,
  # whichever gives more setup.
  # A second setup repair of the whole slice mended that too, but changed far more: the slice read
  # +66.5 ps against +68.9 ps of setup at sign-off this way.
  set flow(route_hold_margin) 10
  set flow(input_hold_guard) 6
  set flow(input_hold_floor) 6
  set flow(input_setup_aim) 75
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 40
  guard_input_hold $flow(input_hold_guard)
  repair_hold $flow(route_hold_margin)
  trim_input_hold $flow(input_hold_floor) $flow(input_setup_aim)
  strengthen_input_buffers $flow(input_hold_floor) $flow(input_setup_aim)
  repair_hold $flow(input_hold_floor)
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt
  check_placement -verbose

  # Report functional timing with the scan enable held at 0, as sign-off times it, without the guard
  read_estimated_constraints global_routing
  set_case_analysis 0 [get_ports scan_en]
  stage_report global_route {
    report_reference
    report_design_area
    report_clock_skew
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
# The report counts tracks against the capacity left after the adjustments above, so an edge overflows only
# where its usage passes the whole layer's tracks, at least the reported capacity over 0.8.
set flow(route_setup_floor) -20
set overflow 0
set report [open $::env(REPORTS_DIR)/congestion.rpt]
foreach {-> capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $report]] {
  if {$usage > $capacity / 0.8} {
    incr overflow [expr {int(ceil($usage - $capacity / 0.8))}]
  }
}
close $report
if {$overflow > 0} {
  error "the global route overflows by $overflow tracks, see $::env(REPORTS_DIR)/congestion.rpt"
}
read_estimated_constraints global_routing
set_case_analysis 0 [get_ports scan_en]
set worst [worst_slack -max]
if {$worst < $flow(route_setup_floor)} {
  error "setup misses by [expr {-$worst}] ps on the global routes, more than [expr {-$flow(route_setup_floor)}] ps"
}
puts "Global route: no overflow beyond the layers' tracks, worst setup slack $worst ps"
release_scan_enable scan_en 5

# Route in detail, then count the router's markers and the antenna faults
detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt -verbose 1
stage_report route {
  report_reference
  puts "Antenna violations: [check_antennas -report_file $::env(REPORTS_DIR)/antenna.rpt]"
  report_design_area
}
save_stage 5_2_route
