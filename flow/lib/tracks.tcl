# Track alignment of macros

# Move a placed macro down onto the tracks of its signal pins' layer, and fail if a pin stays off them
# Rows and tracks have different pitches (0.27 and 0.048 um for M4 on ASAP7), and the router finds no
# access to a block pin that lies between two tracks.
proc snap_macro_to_tracks {inst} {
  set block [ord::get_db_block]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    lappend pins [list $iterm [[lindex [$mpin getGeometry] 0] getTechLayer]]
  }
  if {![llength $pins]} {
    return
  }

  # Measure the first pin's offset from its track
  lassign [lindex $pins 0] iterm layer
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set offset [track_offset $block $iterm $layer $horizontal]
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  if {$horizontal} {
    $inst setLocation [lindex $location 0] [expr {[lindex $location 1] - $offset}]
  } else {
    $inst setLocation [expr {[lindex $location 0] - $offset}] [lindex $location 1]
  }
  $inst setPlacementStatus $status

  # Check every signal pin on that layer
  set off 0
  foreach pair $pins {
    lassign $pair iterm pin_layer
    if {$pin_layer eq $layer && [track_offset $block $iterm $layer $horizontal] != 0} {
      incr off
    }
  }
  if {$off} {
    error "[$inst getName]: $off pins on [$layer getName] stay off its tracks"
  }
  puts [format "Moved %s by %d nm onto the %s tracks" [$inst getName] $offset [$layer getName]]
}

# Return how far a pin's centre lies past the last track of its layer, in database units
proc track_offset {block iterm layer horizontal} {
  set grid [$block findTrackGrid $layer]
  set box [$iterm getBBox]
  if {$horizontal} {
    lassign [$grid getGridPatternY 0] origin count step
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    lassign [$grid getGridPatternX 0] origin count step
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [expr {($centre - $origin) % $step}]
}
