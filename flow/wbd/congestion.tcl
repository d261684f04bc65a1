# Congestion map of the placed top

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $::env(SLICE_LEF)
read_def $::env(DEF)

# Route globally with the flow's layers and margins, then draw the map
# The map is only filled in a session with the viewer, so this runs with -gui offscreen.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::save_image -width 2400 $::env(PNG)
gui::dump_heatmap "Routing Congestion" [file rootname $::env(PNG)].csv
