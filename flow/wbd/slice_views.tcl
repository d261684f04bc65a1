# Slice views for the top

source [file dirname [info script]]/../wbd_slice/setup.tcl
read_platform
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb

# Read the slice constraints without their input drivers
# A driving cell on the clock port would count its delay into every arc of the timing model,
# which makes the top read the slice's hold some 25 ps better than flat timing does.
rename ::set_driving_cell ::kept_set_driving_cell
proc ::set_driving_cell {args} {}
read_constraints $::env(SDC_FILE)
rename ::set_driving_cell {}
rename ::kept_set_driving_cell ::set_driving_cell
set_layout_rules

# Write the abstract and the slow-corner timing model
set views $::env(VIEWS_DIR)
file mkdir $views
write_abstract_lef -bloat_occupied_layers $views/wbd_slice.lef
estimate_parasitics -placement
write_timing_model -library_name wbd_slice_SS -cell_name wbd_slice $views/wbd_slice_SS.lib
puts "Wrote the slice views from stage $::env(VIEW_STAGE)"
