# Top level strap ends

source [file dirname [info script]]/setup.tcl
read_platform
read_db $::env(RESULTS_DIR)/$::env(ECO_START).odb

set block [ord::get_db_block]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# Return the part of a box inside the die, or nothing if none of it lies outside
proc clip_to_die {x0 y0 x1 y1} {
  global die_box
  lassign $die_box dx0 dy0 dx1 dy1
  set clipped [list [expr {max($x0, $dx0)}] [expr {max($y0, $dy0)}] [expr {min($x1, $dx1)}] [expr {min($y1, $dy1)}]]
  if {$clipped eq [list $x0 $y0 $x1 $y1]} {
    return {}
  }
  return $clipped
}

# Collect the supply vias that reach outside the die
set outer_vias {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {![$shape isVia] || [clip_to_die {*}$box] eq ""} continue
      set via [expr {[$shape getBlockVia] ne "NULL" ? [$shape getBlockVia] : [$shape getTechVia]}]
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        dict lappend outer_vias "[$net getName] [$layer getName]" $box
      }
    }
  }
}

proc overlaps {box others} {
  lassign $box x0 y0 x1 y1
  foreach other $others {
    lassign $other ox0 oy0 ox1 oy1
    if {$ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0} {
      return 1
    }
  }
  return 0
}

# Cut each supply wire back to the die where its width stays and no via at its end reaches out
# A wire end that carries such a via is left whole, since cutting it would leave the via
# without its enclosure or take the via away from the rail that it feeds.
set cut 0
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      set clipped [clip_to_die {*}$box]
      if {$clipped eq ""} continue
      set layer [expr {[$shape isVia] ? "via" : [[$shape getTechLayer] getName]}]
      set key "[$net getName] $layer"
      set net_vias [expr {[dict exists $outer_vias $key] ? [dict get $outer_vias $key] : {}}]
      lassign $clipped cx0 cy0 cx1 cy1
      set width [expr {min([$shape getDX], [$shape getDY])}]
      if {$layer eq "via" || min($cx1 - $cx0, $cy1 - $cy0) < $width || [overlaps $box $net_vias]} {
        dict incr held $key
        continue
      }
      odb::dbSBox_create $swire [$shape getTechLayer] $cx0 $cy0 $cx1 $cy1 [$shape getWireShapeType]
      odb::dbSBox_destroy $shape
      incr cut
    }
  }
}
puts "Supply wires cut back to the die: $cut"

# Cut the supply pins alike
set pins_cut 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set boxes {}
    set changed 0
    foreach box [$bpin getBoxes] {
      set coordinates [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set clipped [clip_to_die {*}$coordinates]
      set width [expr {min([$box getDX], [$box getDY])}]
      if {$clipped ne "" && min([lindex $clipped 2] - [lindex $clipped 0], [lindex $clipped 3] - [lindex $clipped 1]) == $width} {
        set coordinates $clipped
        set changed 1
      }
      lappend boxes [list [$box getTechLayer] {*}$coordinates]
    }
    if {!$changed} continue
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin {*}$box
    }
    $bpin setPlacementStatus $status
    incr pins_cut
  }
}
puts "Supply pins cut back to the die: $pins_cut"

# Report what still reaches outside the die
dict for {key count} $held {
  puts "Left outside the die, held by a via or its width: $key, $count shapes"
}

save_stage $::env(ECO_NAME)
