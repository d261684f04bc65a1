# Congestion map of the global route

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $::env(SLICE_LEF)
read_def $::env(DEF)

# Mark every crowded gcell that the global route reported
# Markers are drawn only in a session with the viewer, so this runs with -gui offscreen.
set block [ord::get_db_block]
set crowded [odb::dbMarkerCategory_fromTR [$block getChip] Congestion $::env(REPORT)]
puts "Crowded gcells: [$crowded getMarkerCount]"
gui::select_marker_category $crowded
gui::set_display_controls "Nets/*" visible false

# Draw the whole die and the store close up
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
save_image -width 2400 -area [list 0 0 $width $height] $::env(PNG)
set centre [expr {$width / 2.0}]
save_image -width 2400 -area [list [expr {$centre - 120}] [expr {$height - 115}] [expr {$centre + 120}] $height] \
  [file rootname $::env(PNG)]_store.png
