# Top level routing

source [file dirname [info script]]/setup.tcl
set start [expr {[info exists ::env(ROUTE_START)] ? $::env(ROUTE_START) : "4_cts"}]
load_stage $start

# Route globally and report the crowded places
# The store's channels carry every bank pin and the crossbar band every 256-bit bus, so an
# overflow there shows first in the report of crowded places.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
stage_report global_route {
  report_worst_slack -max
  report_tns
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1
}
save_stage 5_1_global_route
