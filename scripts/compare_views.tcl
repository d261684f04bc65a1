# Timing view against the routed level

set level $::env(DESIGN_NAME)
set side $::env(COMPARE_SIDE)
set corner $::env(COMPARE_CORNER)
set mode $::env(COMPARE_MODE)
set out $::env(COMPARE_DIR)
set run ${level}_${corner}_$mode
file mkdir $out
puts "Comparing $level at $corner in $mode mode: $side side"

source [file dirname [info script]]/view_timing.tcl
source [file dirname [info script]]/../flow/$level/setup.tcl
set flow(corners) [list $corner]
read_platform

# Load the routed level with its parasitics, or the view inside a wrapper of the same ports
if {$side eq "layout"} {
  foreach kind {layout.txt layout_clock.txt view.txt compare.txt} {
    file delete $out/${run}_$kind
  }
  read_db $::env(RESULTS_DIR)/6_final.odb
} else {
  foreach file [list $::env(COMPARE_LEF) $::env(COMPARE_VIEW) $::env(COMPARE_INSERTION) $out/${level}_wrapper.v \
    $out/${run}_layout.txt $out/${run}_layout_clock.txt] {
    if {![file readable $file]} {
      error "missing input $file"
    }
  }
  read_lef $::env(COMPARE_LEF)
  read_liberty $::env(COMPARE_VIEW)
  read_verilog $out/${level}_wrapper.v
  link_design ${level}_wrapper
}

# Constrain as the views were written, from constraints without the ports' driving cell
# In functional mode the scan enable is released as in the view sessions. Shift mode's own
# constraints leave it free on both sides.
set ::clock_tree_built 1
set ::timing_view 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {$side eq "layout"} {
  set_layout_rules
  if {![file readable $::env(COMPARE_SPEF)]} {
    error "missing parasitics $::env(COMPARE_SPEF)"
  }
  read_spef $::env(COMPARE_SPEF)
}
if {$mode eq "func"} {
  release_scan_enable scan_en 5
}

# Time every port, and record the layout's mean clock arrival at its registers
set ports [port_times clk]
set channel [open $out/${run}_$side.txt w]
dict for {name times} $ports {
  puts $channel "$name $times"
}
close $channel
puts "Timed [dict size $ports] ports"
if {$side eq "layout"} {
  set channel [open $out/${run}_layout_clock.txt w]
  puts $channel [format %.2f [mean_clock_arrival clk]]
  close $channel
}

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

# Read the layout's times and mean clock arrival, and the view's insertion delay
set channel [open $out/${run}_layout_clock.txt]
set layout_insertion [string trim [read $channel]]
close $channel
set channel [open $::env(COMPARE_INSERTION)]
set text [read $channel]
close $channel
if {![regexp "\\($corner\\)\\s+(\[-0-9.\]+)" $text -> view_insertion]} {
  error "no insertion delay at $corner in $::env(COMPARE_INSERTION)"
}
set layout {}
set channel [open $out/${run}_layout.txt]
while {[gets $channel line] >= 0} {
  dict set layout [lindex $line 0] [lrange $line 1 end]
}
close $channel
if {![dict size $layout]} {
  error "no port timed in the layout"
}

# Take the view's optimism against the layout at every port, check and data edge
# Differences are counted in steps of 0.01 ps, so that rounding in the reports is no finding.
set groups {}
set uncompared {}
set worst {optimistic {0 -} pessimistic {0 -}}
dict for {name times} $layout {
  set group [regsub {^leaf\d+_} [regsub {\[\d+\]$} $name {}] {leaf*_}]
  if {![dict exists $ports $name]} {
    lappend uncompared "$name (not in the view)"
    dict set groups $group missing 1
    continue
  }
  set direction [lindex $times 0]
  dict set groups $group direction $direction
  dict set groups $group bits [expr {[dict exists $groups $group bits] ? [dict get $groups $group bits] + 1 : 1}]
  foreach key {setup_rise setup_fall hold_rise hold_fall} layout_time [lrange $times 1 end] \
    view_time [lrange [dict get $ports $name] 1 end] {
    lassign [split $key _] check edge
    if {$layout_time eq "-" && $view_time eq "-"} {
      lappend uncompared "$name $check $edge (untimed on both sides)"
      continue
    }
    if {$layout_time eq "-" || $view_time eq "-"} {
      lappend uncompared "$name $check $edge (layout $layout_time, view $view_time)"
      dict set groups $group missing 1
      continue
    }
    set difference [expr {round(100 * [optimism $direction $check $layout_time $view_time]) / 100.0}]
    set kind [expr {$difference > 0 ? "optimistic" : "pessimistic"}]
    if {$difference == 0} continue
    if {![dict exists $groups $group $check $kind] || abs($difference) > abs([lindex [dict get $groups $group $check $kind] 0])} {
      dict set groups $group $check $kind [list $difference "$name $edge"]
    }
    if {abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
      dict set worst $kind [list $difference "$name $check $edge"]
    }
  }
}

# Report each group, and fail on any optimism, on pessimism beyond the limit and on a port timed on one side only
# A view may lose a picosecond or two to table interpolation, which the limit on pessimism allows for.
set limit 5.0
set report [open $out/${run}_compare.txt w]
puts $report "View of $level at $corner in $mode mode against its routed timing, slack difference of the view in ps"
puts $report "A positive difference is optimism of the view, a negative one pessimism."
set header [format "%-18s %-4s %5s %9s %9s %9s %9s  %s" group dir bits "setup +" "setup -" "hold +" "hold -" "worst ports"]
puts $report $header
puts $header
set missed 0
foreach group [lsort [dict keys $groups]] {
  set entry [dict get $groups $group]
  set figures {}
  set names {}
  foreach check {setup hold} {
    foreach kind {optimistic pessimistic} {
      if {![dict exists $entry $check $kind]} {
        lappend figures -
        continue
      }
      lassign [dict get $entry $check $kind] difference where
      lappend figures [format %+.2f $difference]
      lappend names [lindex $where 0]
      if {$kind eq "optimistic" || $difference < -$limit} {
        puts "TARGET MISSED: $level $corner $mode $group $check is $kind by [format %.2f [expr {abs($difference)}]] ps at $where"
        incr missed
      }
    }
  }
  if {[dict exists $entry missing]} {
    puts "TARGET MISSED: $level $corner $mode $group is timed on one side only"
    incr missed
  }
  set bits [expr {[dict exists $entry bits] ? [dict get $entry bits] : 0}]
  set direction [expr {[dict exists $entry direction] ? [string range [dict get $entry direction] 0 2] : "-"}]
  set line [format "%-18s %-4s %5d %9s %9s %9s %9s  %s" $group $direction $bits {*}$figures [join [lsort -unique $names] " "]]
  puts $report $line
  puts $line
}

# Compare the insertion delay that the view gives beside its arcs
# The file holds it to 0.1 ps, so it is held to the limit both ways.
set difference [expr {$view_insertion - $layout_insertion}]
set line [format "clock insertion %+.2f ps: view %.1f ps, layout %.2f ps" $difference $view_insertion $layout_insertion]
puts $report $line
puts $line
if {abs($difference) > $limit} {
  puts "TARGET MISSED: $level $corner $mode clock insertion differs by [format %+.2f $difference] ps"
  incr missed
}

# Sum up the run in one line
lassign [dict get $worst optimistic] high high_where
lassign [dict get $worst pessimistic] low low_where
set line [format "%-10s %-3s %-6s worst optimism %5.2f ps%s, worst pessimism %5.2f ps%s" $level $corner $mode \
  $high [expr {$high > 0 ? " ($high_where)" : ""}] [expr {abs($low)}] [expr {$low < 0 ? " ($low_where)" : ""}]]
puts $report $line
puts "Summary: $line"
puts $report "\nNot compared:\n[join $uncompared \n]"
close $report
puts "Ports not compared: [llength $uncompared]"
if {$missed} {
  error "the view of $level at $corner in $mode mode misses the comparison in $missed places"
}
puts "The view of $level at $corner in $mode mode is nowhere optimistic, and pessimistic by $limit ps at most"
