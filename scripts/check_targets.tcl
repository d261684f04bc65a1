# Floorplan and scan targets

set block_name $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
source [file dirname [info script]]/../flow/$block_name/setup.tcl

# Targets of each level
# Utilization counts cell and macro area over the core on the floorplan, after the scan swap.
set targets(wbd_slice) {
  utilization {0.515 0.53}
  orientations {R0 MY}
  pin_layer M5
  north_pins east
  south_pins leaf
  supply_pin_layer M6
  top_signal_layer M6
  supply_layers {M1 M2 M5 M6}
  chains 8
}
set targets(wbd) {
  utilization {0.0 1.0}
  orientations {R0 R180 MX MY}
  pin_layer {M4 M5 M6 M7}
  north_pins any
  south_pins leaf
  supply_pin_layer M9
  top_signal_layer M7
  supply_layers {M1 M2 M5 M6 M7 M8 M9}
  chains 8
}
set target $targets($block_name)
set missed 0

# Report one target
proc judge {name ok measured wanted} {
  global missed
  if {$ok} {
    puts [format "target met     %-26s %s" $name $measured]
  } else {
    puts [format "TARGET MISSED: %-26s %s, wanted %s" $name $measured $wanted]
    incr missed
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc layer_index {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# Load the stage
read_db $results/$::env(CHECK_STAGE).odb
set block [ord::get_db_block]

# Measure utilization, held to the target on the floorplan and reported later
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP"} {
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set core [$block getCoreArea]
set utilization [expr {$area / ([microns [$core dx]] * [microns [$core dy]])}]
lassign [dict get $target utilization] low high
judge "planned utilization" [expr {$flow(utilization) >= $low && $flow(utilization) <= $high}] $flow(utilization) "$low to $high"
if {$::env(CHECK_STAGE) eq "2_floorplan"} {
  judge utilization [expr {$utilization >= $low && $utilization <= $high}] [format %.3f $utilization] "$low to $high"
} else {
  puts [format "measured       %-26s %.3f" utilization $utilization]
}

# Apply a bad case if one is given
if {$::env(CHECK_ARGUMENTS) ne ""} {
  puts "Applying [file tail $::env(CHECK_ARGUMENTS)]"
  source $::env(CHECK_ARGUMENTS)
}
set die [$block getDieArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]

# Macro orientation
set wrong {}
foreach inst $macros {
  if {[$inst getOrient] ni [dict get $target orientations]} {
    lappend wrong "[$inst getName] [$inst getOrient]"
  }
}
judge "macro orientation" [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong {, }] : "[llength $macros] macros"}] \
  [dict get $target orientations]

# Keep-outs around the macros
set halo [expr {round($flow(macro_halo) * [$block getDbUnitsPerMicron])}]
set inside {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
      lappend inside [$cell getName]
    }
  }
}
judge "macro keep-outs" [expr {![llength $inside]}] "[llength $inside] cells inside" "none within $flow(macro_halo) um"

# Pin layers and sides
set bad_layer {}
set bad_side {}
set leaf_pins {}
set north_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layer ne [dict get $target supply_pin_layer]} {
      lappend bad_layer "$name $layer"
    }
    continue
  }
  if {$layer ni [dict get $target pin_layer]} {
    lappend bad_layer "$name $layer"
  }
  set on_south [expr {[$box yMin] == [$die yMin]}]
  set on_north [expr {[$box yMax] == [$die yMax]}]
  if {[string match leaf* $name]} {
    if {!$on_south} {
      lappend bad_side $name
    }
    lappend leaf_pins [list $name [$box xMin]]
  } else {
    if {!$on_north} {
      lappend bad_side $name
    }
    lappend north_x [$box xMin]
  }
}
judge "pin layers" [expr {![llength $bad_layer]}] [expr {[llength $bad_layer] ? [lrange $bad_layer 0 3] : "all on [dict get $target pin_layer]"}] \
  [dict get $target pin_layer]
judge "pin sides" [expr {![llength $bad_side]}] [expr {[llength $bad_side] ? [lrange $bad_side 0 3] : "leaf south, others north"}] \
  "leaf pins south, others north"
if {[dict get $target north_pins] eq "east" && [llength $north_x]} {
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set west [tcl::mathfunc::min {*}$north_x]
  judge "north pins at the east end" [expr {$west >= $middle}] [format "from x = %.2f um" [microns $west]] \
    [format "east of x = %.2f um" [microns $middle]]
}

# Leaf pin order, west to east by port, each port symmetric about its strobe
set expected {}
set ports [expr {$block_name eq "wbd" ? 16 : 4}]
for {set port 0} {$port < $ports} {incr port} {
  for {set lane 0} {$lane < 32} {incr lane} {
    if {$lane == 16} {
      lappend expected leaf${port}_strobe
    }
    set data {}
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend data "leaf${port}_data\[[expr {8 * $lane + $bit}]\]"
    }
    set valid "leaf${port}_lane_valid\[$lane\]"
    lappend expected {*}[expr {$lane < 16 ? [concat $data [list $valid]] : [concat [list $valid] $data]}]
  }
}
set found [lmap pair [lsort -integer -index 1 $leaf_pins] {lindex $pair 0}]
set first_wrong [lsearch -exact [lmap a $found b $expected {expr {$a eq $b}}] 0]
judge "leaf pin order" [expr {$found eq $expected}] \
  [expr {$first_wrong < 0 ? "[llength $found] pins in order" : "[lindex $found $first_wrong] at place $first_wrong"}] \
  "[llength $expected] pins in port and lane order"

# Routing layers of the flow and of the grid
set top_signal [lindex [split $flow(signal_layers) -] end]
set top_clock [lindex [split $flow(clock_layers) -] end]
set highest [expr {max([layer_index $top_signal], [layer_index $top_clock])}]
judge "routing layers" [expr {$highest <= [layer_index [dict get $target top_signal_layer]]}] \
  "signals $flow(signal_layers), clock $flow(clock_layers)" "up to [dict get $target top_signal_layer]"
set supply_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getWireShapeType] eq "DRCFILL"} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getName] ni $supply_layers} {
        lappend supply_layers [$layer getName]
      }
    }
  }
}
set stray [lmap layer $supply_layers {expr {$layer in [dict get $target supply_layers] ? [continue] : $layer}}]
judge "grid layers" [expr {![llength $stray]}] [lsort $supply_layers] [dict get $target supply_layers]

# Find the scan inputs reached from a net through buffers and inverters
# A hardened block counts as one load at its scan input pin, and the chain goes on from its scan output.
proc chain_loads {net} {
  set loads {}
  set ports {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        lappend loads [list $inst $pin]
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend loads [list $inst $pin]
      } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return [list $loads $ports]
}

# Hardened blocks with scan pins, each passed once by every chain in name order
set blocks [lmap inst [$block getInsts] {
  set master [$inst getMaster]
  expr {[$master isBlock] && [$master findMTerm {scan_in[0]}] ne "NULL" ? [list [$inst getName] $inst] : [continue]}
}]
set blocks [lmap pair [lsort -dictionary -index 0 $blocks] {lindex $pair 1}]
set block_names [lmap inst $blocks {$inst getName}]

# Trace every chain from its input port to its output port, once they are stitched after placement
# Each chain must run through every block from scan_in[i] to scan_out[i] first, in name order, and then
# through the level's own flops to its output port, so that every block's scan inputs are driven as in the RTL.
set chained {}
set chain_report {}
set broken {}
for {set chain 0} {$chain < [dict get $target chains]} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend broken "chain $chain has no input"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set passed {}
  set ended 0
  while 1 {
    lassign [chain_loads $net] loads ports
    if {[llength $loads] == 1} {
      lassign [lindex $loads 0] inst pin
      if {[[$inst getMaster] isBlock]} {
        if {$pin ne "scan_in\[$chain\]"} {
          lappend broken "chain $chain enters [$inst getName] at $pin"
          break
        }
        if {$length > 0} {
          lappend broken "chain $chain enters [$inst getName] after $length own flops, not before them"
          break
        }
        if {[$inst getName] in $passed} {
          lappend broken "chain $chain loops at [$inst getName]"
          break
        }
        lappend passed [$inst getName]
        set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
        if {$net eq "NULL"} {
          lappend broken "chain $chain ends open at [$inst getName]/scan_out\[$chain\]"
          break
        }
        continue
      }
      if {[llength $passed] < [llength $blocks]} {
        lappend broken "chain $chain reaches [$inst getName] before [lindex $block_names [llength $passed]]"
        break
      }
      if {[dict exists $chained [$inst getName]]} {
        lappend broken "chain $chain loops at [$inst getName]"
        break
      }
      dict set chained [$inst getName] $chain
      incr length
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend broken "chain $chain ends open at [$inst getName]"
        break
      }
    } elseif {[llength $loads] == 0 && "scan_out\[$chain\]" in $ports} {
      set ended 1
      break
    } else {
      lappend broken "chain $chain forks or ends after $length flops[expr {[llength $passed] ? " and [join $passed {, }]" : ""}]"
      break
    }
  }
  if {$ended && $passed ne $block_names} {
    lappend broken "chain $chain passes [join $passed {, }] in that order"
  }
  lappend chain_report $length
  puts "Chain $chain: [join [concat $passed [list "$length own flops"]] { -> }]"
}
set flops 0
set plain {}
set unchained {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr flops
    if {![dict exists $chained [$inst getName]]} {
      lappend unchained [$inst getName]
    }
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain [$inst getName]
  }
}
judge "flops swapped for scan" [expr {![llength $plain] && $flops > 0}] "$flops scan flops, [llength $plain] without scan" \
  "every flop a scan flop"
if {$::env(CHECK_STAGE) ne "2_floorplan"} {
  judge "scan chains" [expr {![llength $broken]}] [expr {[llength $broken] ? [lindex $broken 0] : "[expr {[llength $blocks] ? "$block_names, then " : ""}]own lengths $chain_report"}] \
    "[dict get $target chains] chains from scan_in to scan_out"
  judge "flops on a chain" [expr {![llength $unchained]}] "[llength $unchained] of $flops off the chains" \
    "every flop on exactly one chain"
}

if {$missed} {
  error "$missed targets missed"
}
puts "Every floorplan and scan target is met"
