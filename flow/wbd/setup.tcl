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

# Estimate wires as extraction will read them
# On the layers' own resistance and capacitance, the global routes put the top's registers 70 ps later
# at SS than extraction did, while the slices' insertion delay stands fixed in their views. The
# routing stage then padded up to 1,200 of the slices' leaf outputs against a reference register that
# it read too late, and the repair kept some 16 ps of extra hold at the fill port's inputs.
rename set_layout_rules set_kit_layout_rules
proc set_layout_rules {} {
  set_kit_layout_rules
  foretell_extraction $::env(PLATFORM_DIR)/rcx_patterns.rules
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

# Repair setup to the release's 60 ps before routing and to 50 ps on the router's own extraction
# The stages' estimates read setup a few ps worse than sign-off on the release 1.2 layout. Hold is
# repaired to 8 ps on the router's extraction: a crossbar register's hold at FF read 5.8 ps there and
# -0.5 ps on sign-off's, with the same cells and wires.
set flow(setup_margin) 60
set flow(routed_setup_margin) 50
set flow(routed_hold_margin) 8

# Placement
set flow(density) 0.70
set flow(scan_chains) 8
set flow(scan_link_buffer) BUFx12f_ASAP7_75t_R
set flow(scan_link_spacing) 42.0
set flow(scan_link_rise) 2.0

# Repair hold with the kit's delay cells free for it
# HB1xp67 to HB4xp67 give two to three times a BUFx2's delay in one cell of about the same area. They
# drive weakly, so every other repair keeps them barred.
set flow(hold_cells) {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc repair_hold_with_delay_cells {margin} {
  global flow
  set cells [get_lib_cells -quiet $flow(hold_cells)]
  if {[llength $cells] != [llength $flow(hold_cells)] * [llength $flow(corners)]} {
    error "found [llength $cells] delay cells for [llength $flow(hold_cells)] names at [llength $flow(corners)] corners"
  }
  unset_dont_use $cells
  repair_hold $margin
  set_dont_use $cells
}

# Buffer each input port that drives logic directly
# Setup repair can take out a port's buffer where the buffer costs setup, as it did at desc_valid
# on placement, and sign-off wants a buffer at every port that switches.
proc buffer_bare_inputs {} {
  set count 0
  set clock_ports [lmap port [get_property [all_clocks] sources] {get_full_name $port}]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      continue
    }
    set loads [$net getITerms]
    set first [[[[lindex $loads 0] getInst] getMaster] getName]
    if {[llength $loads] == 1 && ([string match BUF* $first] || [string match HB* $first])} {
      continue
    }
    set name port_[regsub -all {[][]} [$bterm getName] _]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -buffer_name $name -net_name ${name}_out
    incr count
  }
  puts "Input ports buffered again: $count"
}

if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# Return how much later the slice's registers are clocked at a clock pin slew than at an ideal edge
# The views' clock tree path tables rise with the pin's slew (about 14 ps at SS for 40 ps), while
# the recorded insertion delay was measured with an ideal edge. The rise tables' mean rise is taken.
proc slice_insertion_shift {corner slew} {
  global flow slice_tree_tables
  if {![info exists slice_tree_tables($corner)]} {
    set channel [open $flow(slice_views)/wbd_slice_$corner.lib]
    set text [read $channel]
    close $channel
    set start [string first {pin("clk")} $text]
    set end [string first "    pin(" $text [expr {$start + 1}]]
    set clock_pin [string range $text $start $end]
    set tables {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
      set pattern [format {timing_type : %s;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)} $kind]
      if {![regexp $pattern $clock_pin -> template values]} {
        error "the $corner view of the slice has no $kind rise table on its clock pin"
      }
      set pattern [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]*)"\)} $template]
      if {![regexp $pattern $text -> index]} {
        error "the $corner view of the slice has no index for template $template"
      }
      lappend tables [list [split $index ,] [split $values ,]]
    }
    set slice_tree_tables($corner) $tables
  }
  set shifts {}
  foreach table $slice_tree_tables($corner) {
    lassign $table index values
    set at [lindex $values end]
    for {set point 1} {$point < [llength $index]} {incr point} {
      if {$slew <= [lindex $index $point]} {
        set low [lindex $index [expr {$point - 1}]]
        set high [lindex $index $point]
        set share [expr {($slew - $low) / ($high - $low)}]
        set at [expr {[lindex $values [expr {$point - 1}]] + $share * ([lindex $values $point] - [lindex $values [expr {$point - 1}]])}]
        break
      }
    }
    lappend shifts [expr {$at - [lindex $values 0]}]
  }
  return [expr {([lindex $shifts 0] + [lindex $shifts 1]) / 2.0}]
}

# Measure the clock arrival at each slice's registers against the mean of the top's own registers
# A slice's registers are reached at its clock pin's arrival plus the insertion delay from its views,
# taken at the pin's slew. Returns the top's mean and, for each slice, its pin arrival and the offset
# of its registers.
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
    with_output_to_variable text { report_slews -scene $corner [get_pins $name/clk] }
    if {![regexp {\^ ([-\d.]+):([-\d.]+)} $text -> fast slow]} {
      error "no rising slew at $name/clk at $corner"
    }
    set pin [expr {($early + $late) / 2}]
    set insertion [expr {$slice_clock_insertion($corner) + [slice_insertion_shift $corner $slow]}]
    dict set offsets $name [list $pin [expr {$pin + $insertion - $top}]]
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

# Bound the scan enable's way from the die's pin to each slice's pin
# The layout times scan_en over five cycles, but each slice's shift budget leaves the top 640 ps from
# the die's pin (2640 ps against the die's 2000 ps), and a tree built for slew and load alone took
# 759 ps to u_slice_3 in a development build of release 1.5. Each slice pin gets a maximum delay,
# without clock latency, of the port's input delay, the aim, and the setup uncertainty and the slice's
# own setup time at the pin, which a first bound of 2000 ps measures.
set flow(scan_enable_aim) 560
proc bound_slice_scan_enable {} {
  global flow
  set port [get_ports scan_en]
  foreach inst [instances_of wbd_slice] {
    set pin [get_pins [$inst getName]/scan_en]
    set_max_delay 2000 -ignore_clock_latency -from $port -to $pin
    set end [lindex [find_timing_paths -from $port -to $pin -path_delay max] 0]
    set start [get_property [lindex [get_property $end points] 0] arrival]
    set margin [expr {2000 - [get_property $end arrival] - [get_property $end slack]}]
    set bound [expr {$start + $flow(scan_enable_aim) + $margin}]
    set_max_delay $bound -ignore_clock_latency -from $port -to $pin
    puts [format "Scan enable to %s: %.1f ps from the die's pin, bound %.1f ps" [$inst getName] \
      [expr {[get_property $end arrival] - $start}] $bound]
  }
}
