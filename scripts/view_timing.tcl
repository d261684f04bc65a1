# Port timing of views and levels

# Read the times of a report for each data edge: rise early, rise late, fall early, fall late
# Each line reads (clk ^) r early:late f early:late, with --- where an edge is not timed. A port
# that several clock edges reach takes the tightest time of each.
proc edge_times {text direction} {
  set times {- - - -}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string match {\[*\]*} $line]} continue
    if {![regexp {^\(clk [\^v]\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> rise_early rise_late fall_early fall_late]} {
      error "unparsed report line: $line"
    }
    set index 0
    foreach time [list $rise_early $rise_late $fall_early $fall_late] {
      set old [lindex $times $index]
      if {[string is double -strict $time]} {
        set late [expr {$index % 2}]
        # Keep the tightest time: an input's earliest setup and latest hold requirement, an output's
        # latest and earliest arrival
        set later [expr {$direction eq "input" ? !$late : $late}]
        if {$old eq "-" || ($later ? $time > $old : $time < $old)} {
          lset times $index $time
        }
      } elseif {$time ne "---"} {
        error "unparsed time $time in: $line"
      }
      incr index
    }
  }
  return $times
}

# Time every data port from the clock edge at the clock pin
# An input gives the latest and earliest time at which it may change, an output the latest and earliest
# time at which it changes, so that neither depends on the external delays. Returns a dict of
# port name to direction, setup rise, setup fall, hold rise and hold fall, with - where untimed.
proc port_times {clock_port} {
  set ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name eq $clock_port} continue
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      with_output_to_variable text {report_required -digits 3 $port}
    } else {
      with_output_to_variable text {report_arrival -digits 3 $port}
    }
    lassign [edge_times $text $direction] rise_early rise_late fall_early fall_late
    dict set ports $name [list $direction $rise_late $fall_late $rise_early $fall_early]
  }
  return $ports
}

# Give the slack that a second time promises over a first at the same port, check and edge
# A positive figure is optimism of the second against the first.
proc optimism {direction check first second} {
  set sign [expr {$direction eq "input" ? 1 : -1}]
  if {$check eq "hold"} {
    set sign [expr {-$sign}]
  }
  return [expr {$sign * ($second - $first)}]
}

# Disable every arc from one output of a cell to another, such as a full adder's CON to SN, and
# return the names of the cells that have one
proc disable_output_arcs {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [[$inst getMaster] getName] 1
  }
  set disabled {}
  foreach master [dict keys $masters] {
    foreach lib_cell [get_lib_cells -quiet */$master] {
      set outputs {}
      foreach pin [get_lib_pins -of_objects $lib_cell] {
        if {[get_property $pin direction] eq "output"} {
          lappend outputs [get_name $pin]
        }
      }
      foreach arc [get_timing_edges -of_objects $lib_cell] {
        if {![regexp {^\S+ (\S+) -> (\S+)$} [get_full_name $arc] -> from to]} {
          error "unparsed arc [get_full_name $arc] of $master"
        }
        if {$from in $outputs} {
          set_disable_timing -from $from -to $to $lib_cell
          lappend disabled "$master $from->$to"
        }
      }
    }
  }
  return [lsort -unique $disabled]
}

# Write the slack that a model would promise at each port, check and edge if it left out the output
# arcs, as margins for its tables: port check edge ps
proc write_output_arc_margins {file clock_port} {
  set kept [port_times $clock_port]
  set disabled [disable_output_arcs]
  puts "Output arcs disabled: [expr {[llength $disabled] ? [join $disabled {, }] : {none}}]"
  set cut [port_times $clock_port]
  set channel [open $file w]
  set count 0
  dict for {name times} $kept {
    set direction [lindex $times 0]
    foreach key {setup_rise setup_fall hold_rise hold_fall} kept_time [lrange $times 1 end] \
      cut_time [lrange [dict get $cut $name] 1 end] {
      if {$kept_time eq "-"} continue
      if {$cut_time eq "-"} {
        error "$name $key is timed through output arcs alone, which the model can't carry"
      }
      set margin [optimism $direction [lindex [split $key _] 0] $kept_time $cut_time]
      if {$margin > 0} {
        puts $channel [format "%s %s %s %.3f" $name {*}[split $key _] $margin]
        puts [format "Margin for an output arc: %s %s %.3f ps" $name $key $margin]
        incr count
      }
    }
  }
  close $channel
  return $count
}
