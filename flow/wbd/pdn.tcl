# Top level power grid

# Join every supply pin to its net
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep M5 straps out of the leaf columns under each slice
# Each leaf wire runs straight down on M5 from its slice pin to its buffer and
# die pin. An obstruction over every column keeps the regular straps out of the
# band, and thin feeds in the gaps between columns join the band's rails to the
# M6 straps above them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[$block getTech] findLayer M5]
set column_margin [expr {round(0.03 * $dbu)}]
set leaf_blocks {}
set feed_gaps {}
set band_top ""
foreach inst [instances_of wbd_slice] {
  set south [[$inst getBBox] yMin]
  if {$band_top eq "" || $south < $band_top} {
    set band_top $south
  }
  set columns {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box yMin] != $south} {
      continue
    }
    lappend columns [list [$box xMin] [$box xMax]]
    lappend leaf_blocks [odb::dbObstruction_create $block $m5 \
      [expr {[$box xMin] - $column_margin}] 0 [expr {[$box xMax] + $column_margin}] $south]
  }

  # Pick a feed pair about every 10.8 um, the M7 pitch, in gaps wide enough for a feed
  set columns [lsort -integer -index 0 $columns]
  set gaps {}
  for {set index 1} {$index < [llength $columns]} {incr index} {
    set west [lindex $columns $index-1 1]
    set east [lindex $columns $index 0]
    set center [expr {($west + $east) / 2}]
    set phase [expr {fmod($center / double($dbu) - 0.3, 5.4)}]
    if {$east - $west >= round(0.14 * $dbu) && $phase > 0.45 && $phase < 5.25} {
      lappend gaps $center
    }
  }
  set west_end [[$inst getBBox] xMin]
  set east_end [[$inst getBBox] xMax]
  for {set target [expr {$west_end + round(5.4 * $dbu)}]} {$target < $east_end} {incr target [expr {round(10.8 * $dbu)}]} {
    set nearest [lindex [lsort -integer -index 1 [lmap gap $gaps { list $gap [expr {abs($gap - $target)}] }]] 0 0]
    set position [lsearch -exact $gaps $nearest]
    if {$position + 3 < [llength $gaps]} {
      lappend feed_gaps [list VDD $nearest] [list VSS [lindex $gaps $position+3]]
    }
  }
}

# Keep each feed out of the north band
# A strap runs the height of the core wherever no macro stands, and only its
# part under the slices is wanted. The feeds keep clear of the regular straps,
# so these obstructions cut nothing else.
set feed_width 0.024
set die_top [[$block getDieArea] yMax]
foreach feed $feed_gaps {
  set center [lindex $feed 1]
  lappend leaf_blocks [odb::dbObstruction_create $block $m5 \
    [expr {$center - $column_margin}] $band_top [expr {$center + $column_margin}] $die_top]
}
puts "Leaf band feeds: [llength $feed_gaps] under [llength [instances_of wbd_slice]] slices"

# Build the core grid
# M5 and M6 stop at the slices, whose own straps end on M6; M7 runs over
# everything and picks up the slice straps. The M8 and M9 mesh is lined up
# with the bump grid, VDD strap centres at 2.5 um + 5 um steps and VSS at
# 5 um steps, so that every bump's pad spans straps of its own net.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# Feed the leaf band from a strap pair in every channel and at each die edge
set edges [list 0]
foreach box [lsort -integer -index 0 [lmap inst [instances_of wbd_slice] {
  list [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}]] {
  lappend edges {*}$box
}
lappend edges [[$block getDieArea] xMax]
foreach {west east} $edges {
  set offset [expr {($west + $east) / 2.0 / $dbu - 0.156}]
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $offset -number_of_straps 1
}
foreach feed $feed_gaps {
  lassign $feed net center
  add_pdn_stripe -grid core -layer M5 -width $feed_width -pitch 10.8 -number_of_straps 1 -nets $net \
    -offset [expr {$center / double($dbu) - $feed_width / 2.0}]
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
# Repeat the M8 and M9 straps every 5 um, 1.5 um wide
# Straps of 1.6 um every 10 um left the slices 8% down, since these layers
# have the resistance of M7 in the kit, and M8 takes at most 2.0 um. This
# doubles the metal of each net and keeps the 1.0 um spacing of wide metal.
add_pdn_stripe -grid core -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 1.75
add_pdn_stripe -grid core -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 1.75

# Join the layers
# Cuts above M6 are spaced by hand, because the default arrays break the
# via spacing rules of the kit (V6 at 45 nm, and the M8 to M9 stacks).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the slice straps on M6 from a dense M7 layer over each slice
# The sign-off analysis draws each slice's current from the centre of each M6 pin strap, and with
# M7 straps 10.8 um apart that current ran up to 5.4 um along the 0.288 um pins (1.3 ohm a micron):
# 40 of the 43 mV of the worst slice's drop. Over the slices M7 carries no top signal, so it becomes
# a mesh of 0.288 um straps, a VDD and a VSS strap every 1.152 um, with a pair straddling each
# slice's centre line, and full cut arrays at every M6 and M8 crossing.
define_pdn_grid -name slice -macro -cells wbd_slice -voltage_domains CORE
add_pdn_stripe -grid slice -layer M7 -width 0.288 -spacing 0.288 -pitch 1.152 -offset 0.288 -starts_with POWER
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slice -layers {M7 M8}

# Join the store banks on M4 from M5
define_pdn_grid -name store -macro -cells fakeram7_256x256 -voltage_domains CORE
add_pdn_connect -grid store -layers {M4 M5}

pdngen
foreach obstruction $leaf_blocks {
  odb::dbObstruction_destroy $obstruction
}

# Stop on any supply shape past the die
# Straps reach half a rail past the core, so a core on the die's edge put them outside it.
check_supplies_in_die

# List the bump feeds for the drop analysis
# Each bump is a 16 um pad joined to the M9 straps of its own net under it, so it feeds
# each of them at three points along its width rather than at one point.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m9 [[$block getTech] findLayer M9]
set lines {}
dict for {net origin} $flow(bump_origin) {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m9} {
        lappend straps [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
      }
    }
  }
  set points {}
  lassign $origin x0 y0
  for {set x $x0} {$x * $dbu < [$die xMax]} {set x [expr {$x + $flow(bump_pitch)}]} {
    for {set y $y0} {$y * $dbu < [$die yMax]} {set y [expr {$y + $flow(bump_pitch)}]} {
      foreach point [dict get $flow(bump_points) $net] {
        lassign $point dx dy
        set px [expr {round(($x + $dx) * $dbu)}]
        set py [expr {round(($y + $dy) * $dbu)}]
        set found 0
        foreach strap $straps {
          lassign $strap xa xb ya yb
          if {$px >= $xa && $px <= $xb && $py >= $ya && $py <= $yb} {
            set found 1
            break
          }
        }
        if {!$found} {
          error "the $net bump at ($x, $y) has no $net strap on M9 under it"
        }
        lappend points [format {["M9", %.2f, %.1f]} [expr {$x + $dx}] [expr {$y + $dy}]]
      }
    }
  }
  lappend lines "sources.$net = \[[join $points {, }]\]"
  puts "$net: [expr {[llength $points] / [llength [dict get $flow(bump_points) $net]]}] bumps"
}
set channel [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $channel [join $lines \n]
close $channel
