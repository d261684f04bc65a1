# Routed level at one corner

set level $::env(DESIGN_NAME)
set corner $::env(HANDOFF_CORNER)
source [file dirname [info script]]/../flow/$level/setup.tcl

# Take the kit's register libraries from the copies without the clock gates' output arc conditions
# OpenSTA passes no edge through a clock gate whose enable or scan enable is held at 1, so shift mode
# would leave every register behind a gate untimed. Sign-off drops the same conditions.
rename cell_libraries kit_cell_libraries
proc cell_libraries {vt corner} {
  lmap file [kit_cell_libraries $vt $corner] {
    expr {[string match *_SEQ_* $file] ? "$::env(HANDOFF_LIBERTY)/[file tail $file]" : $file}
  }
}

# Load sign-off's layout and extraction at this corner alone, as sign-off does
# The helper picks its register against the corners loaded, so a session with several would pick another one.
set flow(corners) [list $corner]
read_platform
foreach file [list $::env(HANDOFF_LAYOUT) $::env(HANDOFF_SPEF)] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}
read_def $::env(HANDOFF_LAYOUT)

# Read the parasitics ahead of the constraints
# The helper times the clock tree when the SDC is read, and would otherwise measure it without wires.
read_spef $::env(HANDOFF_SPEF)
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
