# Hold repair trial on the global routes

# Load the clock stage as the global route stage does
source flow/wbd/setup.tcl
set flow(corners) {SS FF}
set ::clock_tree_built 1
read_platform
read_db $::env(RESULTS_DIR)/4_cts.odb
set_layout_rules
estimate_parasitics -placement
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
release_scan_enable scan_en 5
set_global_routing_layer_adjustment $flow(signal_layers) $flow(route_adjustment)
global_route -allow_congestion
estimate_parasitics -global_routing

# Repair setup, then hold with laypnr's default or with -hold_missed_only
global_route -start_incremental
repair_timing -setup -setup_margin 5
set options [expr {$::env(TRIAL) eq "missed_only" ? "-hold_missed_only" : ""}]
repair_timing -hold -hold_margin 8 {*}$options
set count [llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] hold*]]
puts "Trial $::env(TRIAL): $count hold buffers after the repair, worst hold [format %.2f [worst_slack -min]] ps"
