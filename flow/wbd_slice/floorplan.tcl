# Slice floorplan

source [file dirname [info script]]/setup.tcl
read_platform
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints $::env(SDC_FILE)

# Swap the flops before sizing, so that the outline counts the scan flops
insert_scan_flops scan_en

# Keep the core fixed at RTL freeze, and report the utilization that it gives
# The outline was sized at freeze from the cell and macro area at the planned utilization, with the
# height fixed by the strip, and later changes must not move it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site [find_site asap7sc7p5t]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set rows $flow(core_rows)
set sites $flow(core_sites)
make_core_rows $rows $sites $flow(core_margin) asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_layout_rules
set width [expr {$sites * $site_width}]
set height [expr {$rows * $row_height}]
puts [format "Core %.3f x %.2f um: cells %.0f um2, macros %.0f um2, utilization %.3f" $width $height $cell_area \
  $macro_area [expr {($cell_area + $macro_area) / ($width * $height)}]]

# Place the lane-mask table in the north-east corner, pins facing west
# Command pins enter above it, and its read data fans out west and south to the leaf ports.
set table [lindex [instances_of fakeram7_64x256] 0]
set table_width [expr {double([[$table getMaster] getWidth]) / $dbu}]
set table_height [expr {double([[$table getMaster] getHeight]) / $dbu}]
set table_x [expr {$width - $table_width}]
place_macro_at $table $table_x [expr {$height - $table_height}] R0
snap_macro_to_tracks $table

# Place the FIFO macros in two facing pairs along the north edge, west of the table
# Each pair shares one channel for its pins, so write data drops in from the fetch pins above and
# read data leaves south to the aligner. A channel of 14 um keeps 10 um of rows between the halos
# for the registers at the pins, and the table's pins get a channel of the same width.
set fifo [instances_of fakeregfile_64x64]
set fifo_width [expr {double([[[lindex $fifo 0] getMaster] getWidth]) / $dbu}]
set fifo_height [expr {double([[[lindex $fifo 0] getMaster] getHeight]) / $dbu}]
set table_channel 14.0
set pair_channel 14.0
# Leave two sites between the pairs, whose back edges carry obstructions on M1 to M3 that must stand
# 18 nm apart after each macro is snapped to the sites.
set pair_gap 0.108
set x [expr {$table_x - $table_channel - 4 * $fifo_width - 2 * $pair_channel - $pair_gap}]
set fifo_west $x
set y [expr {$height - $fifo_height}]
foreach {west east} $fifo {
  place_macro_at $west $x $y MY
  snap_macro_to_tracks $west
  set x [expr {$x + $fifo_width + $pair_channel}]
  place_macro_at $east $x $y R0
  snap_macro_to_tracks $east
  set x [expr {$x + $fifo_width + $pair_gap}]
}

# Cut the rows around the macros and place the taps
tapcell -distance $flow(tap_distance) -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $flow(macro_halo) -halo_width_y $flow(macro_halo)

# Place the leaf ports along the south edge, port 0 at the west end
# Each port's order is symmetric about its strobe, lanes 0 to 15 as data then valid and lanes 16 to 31
# as valid then data, so that a mirrored copy shows the same order at the die's pins.
set die_west [expr {double([[$block getDieArea] xMin]) / $dbu}]
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set span [expr {$die_width / 4.0}]
for {set port 0} {$port < 4} {incr port} {
  set order {}
  for {set lane 0} {$lane < 32} {incr lane} {
    set data [lrange [port_bits leaf${port}_data 256] [expr {8 * $lane}] [expr {8 * $lane + 7}]]
    set valid "leaf${port}_lane_valid\[$lane\]"
    if {$lane == 16} {
      lappend order leaf${port}_strobe
    }
    lappend order {*}[expr {$lane < 16 ? [concat $data [list $valid]] : [concat [list $valid] $data]}]
  }
  set x0 [expr {$die_west + $port * $span}]
  place_ports_in_order $order south $flow(pin_layer) $x0 [expr {$x0 + $span}] $flow(pin_length)
}

# Place the fetch port above the FIFO pairs and the other north pins above the table
set core_west [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set fetch [concat [port_bits fetch_data 256] fetch_valid]
set fetch_west [expr {$core_west + $fifo_west + $fifo_width + $pair_channel / 2}]
place_ports_in_order $fetch north $flow(pin_layer) $fetch_west [expr {$core_west + $table_x}] $flow(pin_length)
set control [concat clk rst_n mirror scan_en [port_bits scan_in 8] [port_bits scan_out 8] \
  credit_return cmd_credit_return done_valid done_error cmd_valid [port_bits cmd_data 48]]
place_ports_in_order $control north $flow(pin_layer) [expr {$core_west + $table_x}] [expr {$core_west + $width}] $flow(pin_length)

# Build the power grid
source [file dirname [info script]]/pdn.tcl

# Check and save
check_macros
check_supplies
stage_report floorplan {
  report_design_area
}
save_stage 2_floorplan
