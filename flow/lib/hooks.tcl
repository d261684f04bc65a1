# Tool hooks

# Read the procs that wrap the layout tool's own commands
# The make include names the file, so the flow's scripts keep to OpenROAD's commands.
if {![info exists ::env(LAYOUT_HOOKS)]} {
  error "LAYOUT_HOOKS names no hook file; run the flow through make"
}
source $::env(LAYOUT_HOOKS)
