# Top level floorplan

source [file dirname [info script]]/setup.tcl
read_platform
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints $::env(SDC_FILE)

# Swap the top's own flops for scan flops
insert_scan_flops scan_en

# Find the slices and the store banks
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slices [instances_of wbd_slice]
set banks [instances_of fakeram7_256x256]
if {[llength $slices] != 4 || [llength $banks] != 4} {
  error "expected 4 slices and 4 store banks, found [llength $slices] and [llength $banks]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
puts [format "Slice %.2f x %.2f um, bank %.2f x %.2f um" $slice_width $slice_height $bank_width $bank_height]

# Stack the bands from the south edge up
# The bank origin sits on a multiple of 2.16 um, where rows (0.27) and M4 tracks (0.048)
# meet, so that every bank pin lies on a track.
set site [find_site asap7sc7p5t]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set slice_y [expr {$flow(leaf_rows) * $row_height}]
set bank_y [expr {ceil(($slice_y + $slice_height + $flow(crossbar_band)) / 2.16) * 2.16}]
set die_height [expr {ceil(($bank_y + $bank_height + 1.0) / $row_height) * $row_height}]

# Size the die for four slices, three channels and the on-track steps
set steps 16
set die_width [expr {ceil((2 * $flow(edge_margin) + 4 * $slice_width + 3 * $flow(channel) + $steps * $site_width) \
  / $site_width) * $site_width}]
puts [format "Die %.3f x %.3f um" $die_width $die_height]

# Start the rows one row above the south edge and end them one row below the north edge
# A row on the die's edge put its rail, the rail's vias and the cells' own layouts up to 23 nm
# outside the die, and the grid's straps reach 9 nm past the core at both ends. The slices and
# banks keep their heights above the die's edge, so the leaf band under the slices holds 19 rows
# of the 20 that its height of leaf_rows gives. Macros are placed from the core's corner, so their
# heights lose one row when passed on.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]] -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_layout_rules

# Step a slice along the sites until its first leaf pin lies on an M5 track
# A mirrored copy lands on a track only at some offsets, and straight leaf wires need it there.
proc on_track {inst x orient steps} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {double([$master getWidth]) / $dbu}]
  set box [[lindex [[lindex [[$master findMTerm {leaf0_data[0]}] getMPins] 0] getGeometry] 0] getBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  for {set step 0} {$step < $steps} {incr step} {
    set try [expr {$x + $step * 0.054}]
    set centre [expr {$orient eq "MY" ? $try + $width - $pin_x : $try + $pin_x}]
    if {abs($centre - [snap_to_track M5 $centre]) < 1e-4} {
      return $try
    }
  }
  error "no on-track position for [$inst getName] near $x"
}

# Line up the slices west to east, the eastern two mirrored
# Mirroring brings the fetch and command pins of every slice to the end nearest the store.
set orients {R0 R0 MY MY}
set index 0
foreach inst $slices orient $orients {
  set x [expr {$flow(edge_margin) + $index * ($slice_width + $flow(channel))}]
  dict set slice_x [$inst getName] [on_track $inst $x $orient $steps]
  incr index
}

# Place the slices and check that their leaf pins stayed on the tracks
foreach inst $slices orient $orients {
  place_macro_at $inst [dict get $slice_x [$inst getName]] [expr {$slice_y - $row_height}] $orient
  set box [[$inst findITerm {leaf0_data[0]}] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  if {abs($pin_x - [snap_to_track M5 $pin_x]) > 1e-4} {
    error [format "the leaf pins of %s lie off the M5 tracks (first at %.3f um)" [$inst getName] $pin_x]
  }
}

# Place the store as two back-to-back pairs either side of the fill gap
# Each pair is R0 then MY, so the inner banks face the gap with the fill register and the
# crossbar, and the outer banks face the open band. Read data leaves at the foot of each pin
# edge, next to the crossbar band.
set centre [expr {$die_width / 2.0}]
set west_pair [expr {$centre - $flow(fill_gap) / 2.0 - 2 * $bank_width}]
set east_pair [expr {$centre + $flow(fill_gap) / 2.0}]

# Keep the back-to-back banks apart by the wide-metal spacing of their obstructions
# The MY bank goes on the first site at least 0.072 um east of its partner, since the banks'
# widths are no whole number of sites.
foreach {west_bank east_bank} $banks pair_x [list $west_pair $east_pair] {
  place_macro_at $west_bank $pair_x [expr {$bank_y - $row_height}] R0
  set partner_east [expr {double([[$west_bank getBBox] xMax]) / $dbu}]
  set x [expr {ceil(($partner_east + 0.072) / $site_width) * $site_width}]
  place_macro_at $east_bank $x [expr {$bank_y - $row_height}] MY
}
set store_west [expr {double([[[lindex $banks 0] getBBox] xMin]) / $dbu}]
set store_east [expr {double([[[lindex $banks 3] getBBox] xMax]) / $dbu}]
set gap_west [expr {double([[[lindex $banks 1] getBBox] xMax]) / $dbu}]
set gap_east [expr {double([[[lindex $banks 2] getBBox] xMin]) / $dbu}]

# Cut the rows under the north pins
# The M5 straps stop short of the pins along the north edge, so the rails of the top three rows were
# fed only from the ends of each pin span, and cells there dropped 5% on VSS.
set north_limit [expr {round(($die_height - $flow(pin_length) - 0.4) * $dbu)}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $north_limit} {
    odb::dbRow_destroy $row
  }
}

# Cut the rows round the macros and place the taps
# Rows shorter than 14 um beside a macro would get no tap, so they go.
tapcell -distance $flow(tap_distance) -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $flow(macro_side_halo) -halo_width_y $flow(macro_halo) -row_min_width 14

# Find the slice pin that a die port reaches, through one buffer at most
proc slice_pin_of {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set hop 0} {$hop < 2} {incr hop} {
    set next ""
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master getName] eq "wbd_slice"} {
        return $iterm
      }
      if {[$iterm isInputSignal] && ![$master isBlock]} {
        set next [[[$iterm getInst] getFirstOutput] getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  error "port $port reaches no slice pin"
}

proc centre_x {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Put each leaf pin straight under the slice pin that drives it
set leaf_count 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match leaf* $port]} {
    continue
  }
  set x [centre_x [[slice_pin_of $port] getBBox]]
  place_pin -pin_name $port -layer $flow(pin_layer) -location [list $x [expr {$flow(pin_length) / 2}]] \
    -pin_size [list 0.024 $flow(pin_length)] -force_to_die_boundary
  incr leaf_count
}
puts "Placed $leaf_count leaf pins under their slice pins"

# Put the fill port in the gap between the pairs, with clock and reset at the centre
set fill_data [port_bits fill_data 256]
set centre_pins [concat clk rst_n scan_en fill_valid fill_ready [port_bits fill_header 16]]
set fill_row [concat [lrange $fill_data 0 127] $centre_pins [lrange $fill_data 128 end]]
set span [expr {[llength $fill_row] * $flow(pin_pitch)}]
if {$span > $gap_east - $gap_west - 2.0} {
  error [format "the fill port needs %.1f um and the gap has %.1f" $span [expr {$gap_east - $gap_west}]]
}
set x0 [expr {$centre - $span / 2.0}]
place_ports_in_order $fill_row north $flow(pin_layer) $x0 [expr {$x0 + $span}] $flow(pin_length)

# Put the descriptor port west of the store and the status port east of it
set desc_row [concat desc_valid desc_ready [port_bits desc_data 64]]
set span [expr {[llength $desc_row] * $flow(pin_pitch)}]
set x1 [expr {$store_west - 4.0}]
place_ports_in_order $desc_row north $flow(pin_layer) [expr {$x1 - $span}] $x1 $flow(pin_length)
set stat_row [concat stat_valid stat_ready [port_bits stat_data 64]]
set span [expr {[llength $stat_row] * $flow(pin_pitch)}]
set x0 [expr {$store_east + 4.0}]
place_ports_in_order $stat_row north $flow(pin_layer) $x0 [expr {$x0 + $span}] $flow(pin_length)

# Put the scan inputs above the first slice's and the scan outputs at the east end of the north edge
# Each chain runs from its input straight down into the westernmost slice, through the four
# slices, and then through the top's own segment, which ends at the east end of the north band.
set first_slice [lindex $slices 0]
set scan_x [centre_x [[$first_slice findITerm {scan_in[0]}] getBBox]]
set span [expr {8 * $flow(pin_pitch)}]
place_ports_in_order [port_bits scan_in 8] north $flow(pin_layer) [expr {$scan_x - $span / 2}] \
  [expr {$scan_x + $span / 2}] $flow(pin_length)
set x1 [expr {$die_width - $flow(scan_out_margin)}]
place_ports_in_order [port_bits scan_out 8] north $flow(pin_layer) [expr {$x1 - $span}] $x1 $flow(pin_length)

# Build the power grid
source [file dirname [info script]]/pdn.tcl

# Check and save
check_macros
check_supplies
stage_report floorplan {
  report_design_area
}
save_stage 2_floorplan
