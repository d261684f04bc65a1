# Stage checks

# Read an SDC in which every query must find something
# OpenSTA only warns when a query finds nothing, so the constraint would then silently drop.
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::strict_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::strict_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::strict_$query ::$query
  }
  if {$failed} {
    error "$file: $message"
  }
}

# Fail on any endpoint or port that no constraint times
proc check_constrained {} {
  with_output_to_variable text { check_setup -unconstrained_endpoints -no_input_delay -no_output_delay -verbose }
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> count]} {
    puts $text
    error "$count unconstrained endpoints"
  }
  if {[regexp {There (?:is|are) (\d+) (input|output) ports? missing} $text -> count direction]} {
    puts $text
    error "$count $direction ports without a delay"
  }
  puts "Every endpoint and port is constrained"
}

# Fail on a supply pin that no net reaches
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "Every supply pin is connected"
}

# Fail on a macro that is unplaced, turned, off the grid, outside the core or overlapping
# ASAP7 fins and gates run one way, so a macro turned by 90 or 270 degrees can't be built.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM COVER}} {
      error "macro $name is not placed"
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
      error "macro $name is turned to [$inst getOrient]"
    }
    set box [$inst getBBox]
    foreach value [list [$box xMin] [$box yMin]] {
      if {$value % $grid} {
        error "macro $name is off the manufacturing grid"
      }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    foreach {other x0 y0 x1 y1} $boxes {
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  puts "Every macro is legal"
}
