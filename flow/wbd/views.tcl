# Top level views

source [file dirname [info script]]/setup.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views

# Load the final top at this corner alone, with the slice's view of the same corner
# With several corners loaded, every view would take the slow corner's clock-to-output.
set flow(corners) [list $corner]
read_platform
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb

# Read the constraints on the built tree, from a copy without the ports' driving cell
# A driving cell on the clock port would count its delay into every arc of the timing model.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_layout_rules

# Read sign-off's extraction of this corner
if {![file readable $::env(VIEW_SPEF)]} {
  error "missing parasitics $::env(VIEW_SPEF)"
}
read_spef $::env(VIEW_SPEF)

# Keep the scan paths in the model, so that the chip can time its shift mode on it
release_scan_enable scan_en 5

# Record the mean clock arrival at the top's own registers
# The chip's tree must reach the clock pin early by this much.
set insertion [mean_clock_arrival clk]
set channel [open $views/wbd_${corner}_insertion.tcl w]
puts $channel [format "set wbd_clock_insertion(%s) %.1f" $corner $insertion]
close $channel
puts [format "Mean clock arrival of the top's registers at %s: %.1f ps" $corner $insertion]

# Write the timing model, and the abstract once
# make raises the model's tables by the margins below and by the writer's rounding into the view.
file mkdir $views/model
write_timing_model -library_name wbd_$corner -cell_name wbd $views/model/wbd_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/wbd.lef
}

# Measure what the model leaves out
# The model writer follows no arc from one output of a cell to another, such as a full adder's CON to
# SN, so a port whose worst path takes one gets more slack in the model than in the layout (7.85 ps of
# setup at the top's desc_valid, SS). Time the ports with those arcs and without, and keep the difference.
source [file dirname [info script]]/../../scripts/view_timing.tcl
set count [write_output_arc_margins $views/model/wbd_${corner}_margins.txt clk]
puts "Wrote the top model at $corner, with $count margins for output arcs"
