# Routed level at one corner

set level $::env(DESIGN_NAME)
set corner $::env(HANDOFF_CORNER)
source [file dirname [info script]]/../flow/$level/setup.tcl

# Load the final layout at this corner alone, as sign-off does
# The helper picks its register against the corners loaded, so a session with several would pick another one.
set flow(corners) [list $corner]
read_platform
foreach file [list $::env(RESULTS_DIR)/6_final.def $::env(RESULTS_DIR)/6_final.spef] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}
read_def $::env(RESULTS_DIR)/6_final.def

# Read the parasitics ahead of the constraints
# The helper times the clock tree when the SDC is read, and would otherwise measure it without wires.
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1

# Read an SDC at the top level of the interpreter, then time with the tree and OCV
proc read_level_constraints {file} {
  if {![file readable $file]} {
    error "missing constraints $file"
  }
  uplevel #0 [list source $file]
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
}
