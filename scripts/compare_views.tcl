# Timing view against the routed level

set level $::env(DESIGN_NAME)
set side $::env(COMPARE_SIDE)
set out $::env(COMPARE_DIR)
file mkdir $out
puts "Comparing $level at SS: $side side"

source [file dirname [info script]]/../flow/$level/setup.tcl
set flow(corners) SS
read_platform

# Load the routed level with its parasitics, or the view inside a wrapper of the same ports
if {$side eq "layout"} {
  read_db $::env(RESULTS_DIR)/6_final.odb
} else {
  foreach file [list $::env(COMPARE_LEF) $::env(COMPARE_VIEW) $::env(COMPARE_INSERTION) $out/${level}_wrapper.v $out/${level}_layout.txt] {
    if {![file readable $file]} {
      error "missing input $file"
    }
  }
  read_lef $::env(COMPARE_LEF)
  read_liberty $::env(COMPARE_VIEW)
  read_verilog $out/${level}_wrapper.v
  link_design ${level}_wrapper
}

# Constrain as the views were written
# The slice's constraints leave out the driving cell in a view session, and the top's copy has none.
set ::clock_tree_built 1
set ::timing_view 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {$side eq "layout"} {
  set_layout_rules
  read_spef $::env(RESULTS_DIR)/6_final.spef
}
release_scan_enable scan_en 5

# Record the mean clock arrival at the registers, which the view gives beside its arcs
if {$side eq "layout"} {
  set channel [open $out/${level}_layout_clock.txt w]
  puts $channel [format %.2f [mean_clock_arrival clk]]
  close $channel
}

# Read the earliest and the latest time of a report, over both data edges
# Each report line reads (clk ^) r early:late f early:late, with --- where nothing is timed.
proc edge_times {text} {
  set early {}
  set late {}
  foreach line [split $text \n] {
    if {![regexp {^\(clk \^\) r (\S+):(\S+) f (\S+):(\S+)} [string trim $line] -> rise_early rise_late fall_early fall_late]} {
      continue
    }
    foreach time [list $rise_early $fall_early] {
      if {[string is double -strict $time]} { lappend early $time }
    }
    foreach time [list $rise_late $fall_late] {
      if {[string is double -strict $time]} { lappend late $time }
    }
  }
  return [list $early $late]
}

# Time every port from the clock edge at the clock pin
# An input gives the latest and the earliest arrival that it may have, an output the latest and
# the earliest arrival that it has, so that neither depends on the external delays.
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name eq "clk"} continue
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    with_output_to_variable text {report_required -digits 2 $port}
    lassign [edge_times $text] early late
    set setup [expr {[llength $late] ? [tcl::mathfunc::min {*}$late] : "-"}]
    set hold [expr {[llength $early] ? [tcl::mathfunc::max {*}$early] : "-"}]
  } else {
    with_output_to_variable text {report_arrival -digits 2 $port}
    lassign [edge_times $text] early late
    set setup [expr {[llength $late] ? [tcl::mathfunc::max {*}$late] : "-"}]
    set hold [expr {[llength $early] ? [tcl::mathfunc::min {*}$early] : "-"}]
  }
  dict set ports $name [list $direction $setup $hold]
}
set channel [open $out/${level}_$side.txt w]
dict for {name times} $ports {
  puts $channel "$name $times"
}
close $channel
puts "Timed [dict size $ports] ports"

# Write the wrapper of the level's ports for the view side
if {$side eq "layout"} {
  set buses {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type in {POWER GROUND}} continue
    set name [$bterm getName]
    set bit ""
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    set direction [expr {[$bterm getIoType] eq "OUTPUT" ? "output" : "input"}]
    if {[dict exists $buses $name]} {
      lassign [dict get $buses $name] direction high low
      set high [expr {max($high, $bit)}]
      set low [expr {min($low, $bit)}]
    } else {
      set high $bit
      set low $bit
    }
    dict set buses $name [list $direction $high $low]
  }
  set channel [open $out/${level}_wrapper.v w]
  puts $channel "module ${level}_wrapper ([join [dict keys $buses] {, }]);"
  dict for {name entry} $buses {
    lassign $entry direction high low
    puts $channel [expr {$high eq "" ? "  $direction $name;" : "  $direction \[$high:$low\] $name;"}]
  }
  puts $channel "  $level u_view ([join [lmap name [dict keys $buses] { string cat . $name ( $name ) }] {, }]);"
  puts $channel "endmodule"
  close $channel
  puts "Wrote the wrapper of [dict size $buses] ports"
  exit
}

# Read the layout's times and mean clock arrival
set channel [open $out/${level}_layout_clock.txt]
set layout_insertion [string trim [read $channel]]
close $channel
set channel [open $::env(COMPARE_INSERTION)]
set text [read $channel]
close $channel
if {![regexp {\(SS\)\s+([-0-9.]+)} $text -> view_insertion]} {
  error "no insertion delay at SS in $::env(COMPARE_INSERTION)"
}
set layout {}
set channel [open $out/${level}_layout.txt]
while {[gets $channel line] >= 0} {
  dict set layout [lindex $line 0] [lrange $line 1 end]
}
close $channel

# Take the difference in slack that the view gives against the layout, by port group
# A positive difference is slack that the view promises and the layout lacks.
set groups {}
set uncompared {}
dict for {name times} $layout {
  lassign $times direction layout_setup layout_hold
  set group [regsub {^leaf\d+_} [regsub {\[\d+\]$} $name {}] {leaf*_}]
  if {![dict exists $ports $name]} {
    lappend uncompared "$name (not in the view)"
    continue
  }
  lassign [dict get $ports $name] view_direction view_setup view_hold
  set sign [expr {$direction eq "input" ? 1 : -1}]
  foreach check {setup hold} layout_time [list $layout_setup $layout_hold] view_time [list $view_setup $view_hold] {
    if {$layout_time eq "-" && $view_time eq "-"} {
      lappend uncompared "$name $check (untimed on both sides)"
      continue
    }
    if {$layout_time eq "-" || $view_time eq "-"} {
      lappend uncompared "$name $check (layout $layout_time, view $view_time)"
      dict set groups $group missing 1
      continue
    }
    set difference [expr {($check eq "setup" ? $sign : -$sign) * ($view_time - $layout_time)}]
    if {![dict exists $groups $group $check] || abs($difference) > abs([lindex [dict get $groups $group $check] 0])} {
      dict set groups $group $check [list $difference $name]
    }
    dict set groups $group direction $direction
    set count [expr {[dict exists $groups $group bits:$check] ? [dict get $groups $group bits:$check] : 0}]
    dict set groups $group bits:$check [incr count]
  }
}

# Report each group and fail on one outside the limit or timed on one side only
# The limit allows for the view's table interpolation, which moves an output by about a picosecond.
set limit 5.0
set report [open $out/${level}_compare.txt w]
set header [format "%-22s %-6s %5s %10s %10s  %s" group dir bits setup hold "worst ports"]
puts $report "View of $level at SS against its routed timing, slack difference of the view in ps"
puts $report $header
puts $header
set missed 0
foreach group [lsort [dict keys $groups]] {
  set entry [dict get $groups $group]
  set figures {}
  set names {}
  foreach check {setup hold} {
    if {[dict exists $entry $check]} {
      lassign [dict get $entry $check] difference name
      lappend figures [format %+.2f $difference]
      lappend names $name
      if {abs($difference) > $limit} {
        puts "TARGET MISSED: $level $group $check differs by [format %+.2f $difference] ps at $name"
        incr missed
      }
    } else {
      lappend figures -
    }
  }
  if {[dict exists $entry missing]} {
    puts "TARGET MISSED: $level $group is timed on one side only"
    incr missed
  }
  set bits [expr {[dict exists $entry bits:setup] ? [dict get $entry bits:setup] : 0}]
  set direction [expr {[dict exists $entry direction] ? [string range [dict get $entry direction] 0 2] : "-"}]
  set line [format "%-22s %-6s %5d %10s %10s  %s" $group $direction $bits {*}$figures [join [lsort -unique $names] " "]]
  puts $report $line
  puts $line
}
set difference [expr {$view_insertion - $layout_insertion}]
set line [format "%-22s %-6s %5s %10s %10s  view %.1f ps, layout %.1f ps" "clock insertion" - - [format %+.2f $difference] - $view_insertion $layout_insertion]
puts $report $line
puts $line
if {abs($difference) > $limit} {
  puts "TARGET MISSED: $level clock insertion differs by [format %+.2f $difference] ps"
  incr missed
}
puts $report "\nNot compared:\n[join $uncompared \n]"
close $report
puts "Ports not compared: [llength $uncompared]"
if {$missed} {
  error "the view of $level differs from its routed timing in $missed places by more than $limit ps"
}
puts "The view of $level matches its routed timing within $limit ps"
