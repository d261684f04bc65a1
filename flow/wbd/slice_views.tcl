# Slice views for the top

source [file dirname [info script]]/../wbd_slice/setup.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views

# Load the slice stage at this corner alone
# With several corners loaded, every view would take the slow corner's clock-to-output.
set flow(corners) [list $corner]
read_platform
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb

# Read the constraints on the built tree, without the ports' driving cell
# A driving cell on the clock port would count its delay into every arc of the timing model.
set ::clock_tree_built 1
set ::timing_view 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_layout_rules
estimate_parasitics -placement

# Keep the scan paths in the model, so that the top can time its shift mode on it
release_scan_enable scan_en 5

# Record the clock insertion delay
# The top's tree reaches the slice's clock pin early by this much.
set insertion [mean_clock_arrival clk]
set channel [open $views/wbd_slice_${corner}_insertion.tcl w]
puts $channel [format "set slice_clock_insertion(%s) %.1f" $corner $insertion]
close $channel
puts [format "Mean clock arrival of the slice's registers at %s: %.1f ps" $corner $insertion]

# Write the timing model, and the abstract once
write_timing_model -library_name wbd_slice_$corner -cell_name wbd_slice $views/wbd_slice_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/wbd_slice.lef
}
puts "Wrote the slice views at $corner from stage $::env(VIEW_STAGE)"
