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

