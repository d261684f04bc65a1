# Floorplan helpers

# Return the instances of one master, sorted by name
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Find a placement site in the cell libraries
proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no library has the site $name"
}

# Place a macro with its lower left corner at core-relative microns, snapped down to the rows
# A position already on a site can come out a hair below it in floating point, so the snap allows a
# millionth of a site before it drops to the site below.
proc place_macro_at {inst x y orient} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set dbu [$block getDbUnitsPerMicron]
  set step_x [$site getWidth]
  set step_y [$site getHeight]
  set at_x [expr {[$core xMin] + int(floor($x * $dbu / $step_x + 1e-6)) * $step_x}]
  set at_y [expr {[$core yMin] + int(floor($y * $dbu / $step_y + 1e-6)) * $step_y}]
  place_macro -macro_name [$inst getName] -location [list [expr {double($at_x) / $dbu}] [expr {double($at_y) / $dbu}]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Snap a coordinate in microns to the nearest track of a layer
proc snap_to_track {layer value} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set origin [lindex [$grid getGridPatternX 0] 0]
  set step [lindex [$grid getGridPatternX 0] 2]
  set track [expr {$origin + round(($value * $dbu - $origin) / double($step)) * $step}]
  return [expr {double($track) / $dbu}]
}

# Place ports in the given order along the north or south edge, spread evenly from x0 to x1
proc place_ports_in_order {ports edge layer x0 x1 length} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set y [expr {$edge eq "north" ? double([$die yMax]) / $dbu - $length / 2.0 : double([$die yMin]) / $dbu + $length / 2.0}]
  set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $dbu}]
  set pitch [expr {($x1 - $x0) / double([llength $ports])}]
  set index 0
  foreach port $ports {
    set x [snap_to_track $layer [expr {$x0 + ($index + 0.5) * $pitch}]]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $length] -force_to_die_boundary
    incr index
  }
}

# Expand bus names into single bits, lowest first
proc port_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
