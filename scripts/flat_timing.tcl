# Flat timing across the top and its slices

puts "Flat timing of $::env(FLAT_MODE) at $::env(FLAT_CORNER)"
source [file dirname [info script]]/flat_load.tcl

# Fail on any endpoint without a constraint
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
puts [string trim $unconstrained]
if {[string trim $unconstrained] ne ""} {
  error "unconstrained paths in $mode at $corner"
}

# Report slack, total negative slack and the worst paths
set mean [mean_clock_arrival clk]
set report [open $out/${mode}_$corner.rpt w]
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
set line [format "%-6s %-3s setup %8.1f ps  TNS %10.1f ps  hold %8.1f ps  TNS %10.1f ps" \
  $mode $corner $setup_slack $setup_tns $hold_slack $hold_tns]
puts $line
puts $report "$line\nMean register clock arrival: [format %.1f $mean] ps"
foreach {check side} {setup max hold min} {
  puts $report "\nWorst $check paths"
  foreach path [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    set text [format "  %8.1f  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $text
    puts $report $text
  }
}
close $report

# Compare every slice pin with the slice's own budget in this mode

# Read the budgets by running the slice's SDC against stand-in commands
set budget_reader [interp create]
$budget_reader eval {
  set budgets {}
  set period 0
  set uncertainty 0
  proc unknown {args} { return "" }
  proc get_ports {patterns} { return $patterns }
  proc create_clock {args} { set ::period [lindex $args [expr {[lsearch $args -period] + 1}]] }
  proc set_clock_uncertainty {args} {
    if {"-setup" in $args} { set ::uncertainty [lindex $args [expr {[lsearch $args -setup] + 1}]] }
  }
  proc record_delay {direction args} {
    foreach side {max min} {
      set at [lsearch $args -$side]
      if {$at < 0} continue
      foreach pattern [lindex $args end] { lappend ::budgets [list $direction$side $pattern [lindex $args $at+1]] }
    }
  }
  proc set_input_delay {args} { record_delay input {*}$args }
  proc set_output_delay {args} { record_delay output {*}$args }
}
set budget_file constraints/wbd_slice/$mode.sdc
if {[info exists ::env(FLAT_BUDGETS)]} {
  set budget_file $::env(FLAT_BUDGETS)
}
puts "Slice budgets from $budget_file"
$budget_reader eval [list source $budget_file]
set budgets [$budget_reader eval { set budgets }]
set slice_period [$budget_reader eval { set period }]
set slice_uncertainty [$budget_reader eval { set uncertainty }]
interp delete $budget_reader

# Find the budget of one slice port, max or min
proc port_budget {name direction {side max}} {
  foreach entry $::budgets {
    lassign $entry kind pattern value
    if {$kind eq "$direction$side" && [string match [string map {[ \\[ ] \\]} $pattern] $name]} {
      return $value
    }
  }
  return ""
}

# Read the rising clock's early and late arrival at a pin for each edge of the data
proc pin_arrivals {pin} {
  with_output_to_variable text {report_arrival [get_pins $pin]}
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\(clk \^\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+):([-0-9.]+)} [string trim $line] -> rise_early rise_late fall_early fall_late]} {
      set found [list $rise_early $rise_late $fall_early $fall_late]
    }
  }
  return $found
}

# List the slice's port bits from its netlist
set ports {}
set channel [open $slice_results/6_final.v]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction high low name]} {
    if {$high eq ""} {
      dict set ports $name $direction
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} { dict set ports "$name\[$bit\]" $direction }
    }
  }
  if {[string match *endmodule* $line]} break
}
close $channel
puts "Slice port bits: [dict size $ports]"

# Time every pin against its budget and keep the worst bit of each bus
set rows {}
set untimed {}
foreach slice $slices {
  set worst {}
  foreach port [dict keys $ports] {
    set pin $slice/$port
    set direction [dict get $ports $port]
    set bus [regsub {\[[0-9]+\]$} $port {[*]}]
    set budget [port_budget $port $direction]
    set hold_budget [port_budget $port $direction min]
    if {[catch {pin_arrivals $pin} times]} {
      set times {}
    }
    if {$budget eq "" || $hold_budget eq "" || ![llength $times]} {
      lappend untimed $slice/$port
      continue
    }
    lassign $times rise_early rise_late fall_early fall_late
    if {$direction eq "input"} {
      set time [expr {max($rise_late, $fall_late) - $mean}]
      set margin [expr {$budget - $time}]
    } else {
      set rise_required [expr {$rise_late + [get_property [get_pins $pin] max_rise_slack]}]
      set fall_required [expr {$fall_late + [get_property [get_pins $pin] max_fall_slack]}]
      set time [expr {min($rise_required, $fall_required) - $mean}]
      set margin [expr {$time - ($slice_period - $slice_uncertainty - $budget)}]
    }
    set hold [expr {min($rise_early, $fall_early) - $mean - $hold_budget}]
    if {[dict exists $worst $bus]} {
      set kept [dict get $worst $bus]
      set hold [expr {min($hold, [lindex $kept 5])}]
      if {$margin >= [lindex $kept 3]} {
        dict set worst $bus [lreplace $kept 5 5 $hold]
        continue
      }
    }
    dict set worst $bus [list $direction $port $time $margin $budget $hold]
  }
  dict for {bus entry} $worst {
    lappend rows [list $slice $bus {*}$entry]
  }
}

# Write the port report, worst margin first within each instance
set channel [open $out/ports_${mode}_$corner.txt w]
puts $channel "Slice pins against $budget_file at $corner, from the mean register clock arrival ([format %.1f $mean] ps)"
puts $channel "Inputs give the latest arrival, outputs the earliest required time, both in ps. Hold is the earliest arrival at the pin against its minimum delay."
puts $channel [format "%-10s %-28s %-6s %-28s %9s %7s %8s %8s" instance port dir "worst bit" time budget margin hold]
foreach slice $slices {
  set own [lsort -real -index 5 [lsearch -all -inline -index 0 $rows $slice]]
  foreach row $own {
    lassign $row instance bus direction port time margin budget hold
    set hold_text [expr {$hold eq "" ? "-" : [format %.1f $hold]}]
    puts $channel [format "%-10s %-28s %-6s %-28s %9.1f %7s %8.1f %8s" $instance $bus [string range $direction 0 2] $port $time $budget $margin $hold_text]
  }
  lassign [lindex $own 0] instance bus direction port time margin budget
  puts [format "Worst port of %s in %s at %s: %s (%s) %.1f ps against %s ps, margin %.1f ps" $slice $mode $corner $bus $port $time $budget $margin]
}
puts $channel "\nUntimed pins (the clock, constants, and bits without loads in the slice):\n[join $untimed \n]"
close $channel
puts "Untimed slice pins: [llength $untimed]"

# Fail on any port outside its budget or on a setup or hold miss
set outside {}
foreach row $rows {
  set hold [lindex $row 7]
  if {[lindex $row 5] < 0 || ($hold ne "" && $hold < 0)} {
    lappend outside $row
  }
}
foreach row $outside {
  puts "TARGET MISSED: [lindex $row 0] [lindex $row 1] in $mode at $corner, margin [format %.1f [lindex $row 5]] ps, hold [lindex $row 7]"
}
if {[llength $outside] || $setup_slack < 0 || $hold_slack < 0} {
  error "flat timing of $mode at $corner misses: [llength $outside] slice ports outside the budget, setup [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps"
}
