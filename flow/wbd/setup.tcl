# Top level settings

foreach file [glob [file dirname [info script]]/../lib/*.tcl] {
  source $file
}

# Views
set flow(thresholds) {RVT LVT}
set flow(corners) {SS}
set flow(macros) {fakeram7_256x256}
set flow(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}
set flow(slice_views) $::env(SLICE_VIEWS)

# Read the slice abstract after the kit's views, and its timing view at each corner
# The slice is a hardened block, so its LEF and timing views come from its own flow.
rename read_platform read_kit_platform
proc read_platform {} {
  global flow
  read_kit_platform
  read_lef $flow(slice_views)/wbd_slice.lef
  foreach corner $flow(corners) {
    set option [expr {[llength $flow(corners)] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$option $flow(slice_views)/wbd_slice_$corner.lib
  }
}

# Floorplan
set flow(leaf_rows) 20
set flow(crossbar_band) 20.0
set flow(edge_margin) 2.16
set flow(channel) 4.32
set flow(fill_gap) 36.0
set flow(utilization) 0.45
set flow(macro_halo) 0.54
set flow(macro_side_halo) 2.16
set flow(tap_distance) 25
set flow(pin_layer) M5
set flow(pin_length) 0.4
set flow(pin_pitch) 0.096
set flow(scan_out_margin) 10.0

# Bumps of the cluster over the strip, each rail on its own 50 um grid
set flow(bump_pitch) 50.0
set flow(bump_origin) {VDD {25.0 35.0} VSS {50.0 10.0}}
set flow(bump_points) {
  VDD {{-7.5 -6.0} {-7.5 0.0} {-7.5 6.0} {-2.5 -6.0} {-2.5 0.0} {-2.5 6.0}
       {2.5 -6.0} {2.5 0.0} {2.5 6.0} {7.5 -6.0} {7.5 0.0} {7.5 6.0}}
  VSS {{-5.0 -6.0} {-5.0 0.0} {-5.0 6.0} {0.0 -6.0} {0.0 0.0} {0.0 6.0} {5.0 -6.0} {5.0 0.0} {5.0 6.0}}
}

# Routing
set flow(signal_layers) M2-M7
set flow(clock_layers) M4-M7
set flow(route_adjustment) 0.25
set flow(route_setup_floor) -20
set flow(routed_setup_margin) 5
set flow(routed_hold_margin) 5

# Placement
set flow(density) 0.70
set flow(scan_chains) 8
set flow(scan_link_buffer) BUFx12f_ASAP7_75t_R
set flow(scan_link_spacing) 42.0
set flow(scan_link_rise) 2.0

if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# Measure the clock arrival at each slice's registers against the mean of the top's own registers
# A slice's registers are reached at its clock pin's arrival plus the insertion delay from its views.
# Returns the top's mean and, for each slice, its pin arrival and the offset of its registers.
proc slice_clock_offsets {corner} {
  global flow
  source $flow(slice_views)/wbd_slice_${corner}_insertion.tcl
  set top [mean_clock_arrival clk $corner]
  set offsets {}
  foreach inst [instances_of wbd_slice] {
    set name [$inst getName]
    with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins $name/clk] }
    if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
      error "no rising clock arrival at $name/clk at $corner"
    }
    set pin [expr {($early + $late) / 2}]
    dict set offsets $name [list $pin [expr {$pin + $slice_clock_insertion($corner) - $top}]]
  }
  return [list $top $offsets]
}

# Report the slices' clock arrivals at every corner
proc report_slice_clocks {} {
  global flow
  foreach corner $flow(corners) {
    lassign [slice_clock_offsets $corner] top offsets
    puts [format "%s: mean clock arrival at the top's registers %.1f ps" $corner $top]
    dict for {name figures} $offsets {
      lassign $figures pin offset
      puts [format "%s: %s clock pin %.1f ps, registers %.1f ps (%+.1f ps from the top's)" \
        $corner $name $pin [expr {$top + $offset}] $offset]
    }
  }
}

# Fail on any supply shape that reaches past the die
proc check_supplies_in_die {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape xMin] < [$die xMin] || [$shape yMin] < [$die yMin] || [$shape xMax] > [$die xMax]
            || [$shape yMax] > [$die yMax]} {
          error [format "a %s supply shape reaches past the die: (%.3f %.3f) to (%.3f %.3f)" $name \
            [expr {[$shape xMin] / double($dbu)}] [expr {[$shape yMin] / double($dbu)}] \
            [expr {[$shape xMax] / double($dbu)}] [expr {[$shape yMax] / double($dbu)}]]
        }
      }
    }
  }
  puts "Every supply shape lies inside the die"
}
