# Clock tree helpers

# Take the macros' ungated clock pins off their nets and return them as {instance pin net} triples
# The tree builder would give the macros a tree of their own, clocked well before the registers.
# A pattern of master names limits this to some macros, such as the SRAMs beside hardened blocks.
# A pin behind a clock gate stays on the gate, which the tree clocks as one of its sinks.
proc detach_macro_clocks {source {masters *}} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![string match $masters [[$inst getMaster] getName]]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {![ungated_clock_net $net $source]} continue
      lappend detached [list $inst [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
  puts "Detached [llength $detached] macro clock pins"
  return $detached
}

# Return the clock gates that drive macro clock pins, through the tree's buffers, as {gate macro pin} triples
proc macro_clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      set net [$iterm getNet]
      while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} {
            set driver $candidate
          }
        }
        if {$driver eq ""} break
        if {[[$driver getMTerm] getName] eq "GCLK"} {
          lappend gates [list [$driver getInst] $inst [[$iterm getMTerm] getName]]
          break
        }
        set net [[clock_input [$driver getInst]] getNet]
      }
    }
  }
  puts "Found [llength $gates] macro clock pins behind clock gates"
  return $gates
}

# Return the input of a tree cell that carries the clock: a buffer's only input or a gate's clock pin
proc clock_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
    lappend inputs $iterm
  }
  if {[llength $inputs] != 1} {
    error "[$inst getName] has no single clock input"
  }
  return [lindex $inputs 0]
}

# Tell whether a clock net reaches its source port through buffers and inverters alone
proc ungated_clock_net {net source} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq $source}]
}

# Tell whether an instance drives a clock net, as a clock gate or a tree cell does
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Return the leaf nets of the tree with the centre of their drivers
# A leaf net is driven by a tree cell, reaches the source without a clock gate, and feeds register clock pins.
proc clock_leaf_nets {source} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![drives_clock [$iterm getInst]]} {
        incr registers
      }
    }
    if {$driver eq "" || $registers == 0} continue
    if {![ungated_clock_net $net $source]} continue
    set box [$driver getBBox]
    lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $leaves
}

# Hang each macro's detached clock pins on a buffer of its own, driven from above the nearest ungated leaf
# A macro clock pin loads a leaf many times more than a register does, so sharing a leaf would slow the
# clock of the registers on it. The new buffer stands in the channel beside the pins, at the leaves' level.
proc attach_macro_clocks {detached source gap} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves [clock_leaf_nets $source]
  if {![llength $leaves]} {
    error "the tree of $source has no ungated leaf net"
  }
  set by_macro {}
  set buffers {}
  foreach triple $detached {
    lassign $triple inst pin
    dict lappend by_macro $inst $pin
  }
  dict for {inst pins} $by_macro {
    set iterm [$inst findITerm [lindex $pins 0]]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    # Find the nearest leaf and the net that feeds its driver
    set best ""
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    foreach candidate [$best getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal]} {
        set parent [$candidate getNet]
      }
    }

    # Add a buffer like the leaf's driver and join the macro's clock pins to it
    set name "[string map {. _} [$inst getName]]_clock"
    set buffer [odb::dbInst_create $block [$driver getMaster] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    foreach candidate [$buffer getITerms] {
      if {[$candidate isInputSignal]} {
        $candidate connect $parent
      } elseif {[$candidate isOutputSignal]} {
        $candidate connect $net
      }
    }
    foreach pin $pins {
      [$inst findITerm $pin] connect $net
    }

    # Stand the buffer in the channel beside the pins
    set macro [$inst getBBox]
    set offset [expr {round($gap * $dbu)}]
    set at_x [expr {$x - [$macro xMin] < [$macro xMax] - $x ? [$macro xMin] - $offset : [$macro xMax] + $offset}]
    $buffer setLocation $at_x $y
    $buffer setPlacementStatus PLACED
    puts [format "Clock pins %s of %s on %s, fed from %s" [join $pins ,] [$inst getName] $name [$parent getName]]
    lappend buffers [list $buffer $inst [lindex $pins 0]]
  }
  return $buffers
}

# Return the mean of the early and the late clock arrival at a pin at one corner
proc clock_arrival_at {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner $pin -digits 3}
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no rising clock arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

# Feed each macro clock buffer from higher in the tree while that brings its macro nearer the registers' mean arrival
# A macro clock pin loads its buffer several times more than a leaf's registers do, so the leaf level
# alone leaves the macro late.
proc balance_macro_clocks {buffers source corner} {
  estimate_parasitics -placement
  set mean [mean_clock_arrival $source $corner]
  foreach triple $buffers {
    lassign $triple buffer inst pin
    set sink [$inst getName]/$pin
    set input [clock_input $buffer]
    set gap [expr {[clock_arrival_at $sink $corner] - $mean}]
    while {$gap > 0} {
      set net [$input getNet]
      if {[llength [$net getBTerms]]} break
      set higher ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          foreach upstream [[$candidate getInst] getITerms] {
            if {[$upstream isInputSignal]} {
              set higher [$upstream getNet]
            }
          }
        }
      }
      if {$higher eq "" || [$higher getSigType] ne "CLOCK"} break
      $input disconnect
      $input connect $higher
      estimate_parasitics -placement
      set moved [expr {[clock_arrival_at $sink $corner] - $mean}]
      if {abs($moved) >= abs($gap)} {
        $input disconnect
        $input connect $net
        break
      }
      set gap $moved
    }
    estimate_parasitics -placement
    puts [format "Clock of %s: %.1f ps from the registers' mean at %s, fed from %s" [$inst getName] \
      [expr {[clock_arrival_at $sink $corner] - $mean}] $corner [[$input getNet] getName]]
  }
}
