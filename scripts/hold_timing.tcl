# Hold timing of the top at FF in the flow's and in sign-off's session

set session $::env(HOLD_SESSION)
set stage $::env(CHECK_STAGE)
set out $::env(HOLD_OUT)
set name $::env(HOLD_NAME)
set paths [expr {[info exists ::env(HOLD_PATHS)] ? $::env(HOLD_PATHS) : ""}]
set sdc [file normalize constraints/wbd/func.sdc]
file mkdir $out
puts "Hold timing of $stage in the $session session ($name)"

# Name the register that flat timing counts port delays from, then stop
# Flat timing reads both levels' netlists, so the slices' registers count towards the mean too.
if {$session eq "flat"} {
  array set ::env [list FLAT_CORNER FF FLAT_MODE func FLAT_DIR $out TOP_RESULTS $::env(RESULTS_DIR) \
    SLICE_RESULTS [file normalize $::env(RESULTS_DIR)/../../wbd_slice/results]]
  source [file dirname [info script]]/flat_load.tcl
  set reference [get_full_name [lindex [at_mean_arrival clk] end]]
  set mean [mean_clock_arrival clk]
  set top_mean [::clock_arrival::mean [dict filter [dict get [::clock_arrival::sinks clk] [lindex [dict keys [::clock_arrival::sinks clk]] 0]] \
    script {pin time} {expr {![string match u_slice_* [get_full_name $pin]]}}]]
  puts "Reference register, as the helper chose it: $reference"
  puts [format "Clock at FF: registers' mean %.1f ps over both levels, %.1f ps over the top's own" $mean $top_mean]
  exit
}

# Check every input before reading any
# OpenROAD can't read the layout tool's database, so a sign-off session in OpenROAD names the sign-off run's own.
set database $::env(RESULTS_DIR)/$stage.odb
if {[info exists ::env(HOLD_DATABASE)] && $::env(HOLD_DATABASE) ne ""} {
  set database $::env(HOLD_DATABASE)
}
set compare [expr {[info exists ::env(HOLD_COMPARE)] ? $::env(HOLD_COMPARE) : ""}]
set inputs [list $database $sdc $::env(SLICE_VIEWS)/wbd_slice_FF.lib {*}$compare]
set parasitics [expr {[info exists ::env(HOLD_PARASITICS)] ? $::env(HOLD_PARASITICS) : ""}]
if {$parasitics ni {global_routing placement}} {
  lappend inputs $parasitics
}
foreach file $inputs {
  if {![file readable $file]} {
    error "missing input $file"
  }
}

# Read an SDC whose port delays count from a named register instead of the helper's choice
proc read_with_reference {sdc pin} {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set fixed "set outside \[list -clock clk -reference_pin \[get_pins {$pin}\]\]"
  if {![regsub {set outside \[at_mean_arrival clk\]} $text [string map {\\ \\\\ & \\&} $fixed] text]} {
    error "$sdc takes no reference from the helper"
  }
  set copy $::env(HOLD_OUT)/reference.sdc
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  read_constraints $copy
}

# Read the kit and the slice at the corners of the session, then the stage
source [file dirname [info script]]/../flow/wbd/setup.tcl
set ::clock_tree_built 1
set flow(corners) [expr {$session eq "flow" ? {SS FF} : {FF}}]
read_platform
read_db $database
set_layout_rules

# Take the wires, then the constraints, in the order of each session
# A flow session is given the register that its stage's report names. Sign-off reads the extracted
# wires first and again after, so the helper chooses its register on extracted clock arrivals.
if {$session eq "signoff"} {
  read_spef $parasitics
}
if {[info exists ::env(HOLD_REFERENCE)] && $::env(HOLD_REFERENCE) ne ""} {
  set reference $::env(HOLD_REFERENCE)
  read_with_reference $sdc $reference
  puts "Reference register, as given: $reference"
} else {
  read_constraints $sdc
  set reference [get_full_name [lindex [at_mean_arrival clk] end]]
  puts "Reference register, as the helper chose it: $reference"
}
set_propagated_clock [all_clocks]
if {$session eq "signoff"} {
  read_spef $parasitics
} elseif {$parasitics in {global_routing placement}} {
  estimate_parasitics -$parasitics
} else {
  foreach corner $flow(corners) {
    read_spef -corner $corner $parasitics
  }
}

# Report the reference against the registers' mean arrival at each corner
# OpenROAD's report of arrivals reads differently, so there the sign-off helper's own measure is taken.
proc arrival_at {pin corner} {
  if {[info commands ::clock_arrival::at_vertex] ne ""} {
    set found [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
    return [sta::time_sta_ui [lindex [dict get $found clk] 1]]
  }
  set option [expr {$corner eq "" ? {} : [list -scene $corner]}]
  with_output_to_variable text {report_arrival {*}$option [get_pins $pin] -digits 3}
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no rising clock arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}
foreach corner [expr {$session eq "flow" ? $flow(corners) : {""}}] {
  set mean [mean_clock_arrival clk {*}$corner]
  set at [arrival_at $reference $corner]
  puts [format "Clock at %s: registers' mean %.1f ps, reference %.1f ps (%+.1f ps)" \
    [expr {$corner eq "" ? "FF" : $corner}] $mean $at [expr {$at - $mean}]]
}

# Time functional paths with the scan enable held low
set_case_analysis 0 [get_ports scan_en]
puts [format "Worst hold slack at FF: %.2f ps" [worst_slack -min]]

# Write the hold slack of every endpoint at FF
set option [expr {$session eq "flow" ? {-corner FF} : {}}]
set channel [open $out/$name.tsv w]
set count 0
foreach path [find_timing_paths -path_delay min {*}$option -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
  puts $channel [format "%.2f\t%s\t%s" [get_property $path slack] [get_full_name [get_property $path endpoint]] \
    [get_full_name [get_property $path startpoint]]]
  incr count
}
close $channel
puts "Endpoint slacks: $count, in $out/$name.tsv"

# Take each named path apart: slack as timed, without derates and without uncertainty
# OpenROAD's report goes past with_output_to_variable, so there the timer's own redirect takes it.
proc path_slack {to {from ""}} {
  set start [expr {$from eq "" ? {} : [list -from $from]}]
  set command [list report_checks -path_delay min {*}$::option {*}$start -to $to -format full_clock_expanded -digits 2]
  if {[info commands ::clock_arrival::at_vertex] ne ""} {
    sta::redirect_string_begin
    {*}$command
    set text [sta::redirect_string_end]
  } else {
    with_output_to_variable text $command
  }
  if {![regexp {([-\d.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    error "no hold path to $to"
  }
  return [list $slack $text]
}
proc hold_parts {text} {
  set launch ""
  set capture ""
  set hold 0.0
  set arrival ""
  set section arrival
  set clock 0.0
  foreach line [split $text \n] {
    if {[regexp {^\s*[-\d.]+\s+([-\d.]+)\s+[\^v]\s+\S+/(CLK|clk) \(} $line -> time]} {
      set clock $time
    }
    if {$section eq "arrival" && $launch eq "" && [regexp {^\s*[-\d.]+\s+([-\d.]+)\s+[\^v]\s+\S+/(CLK|clk) \(} $line -> time]} {
      set launch $time
    }
    if {$section eq "arrival" && [regexp {input external delay} $line]} {
      set launch $clock
    }
    if {$arrival eq "" && [regexp {^\s*([-\d.]+)\s+data arrival time} $line -> time]} {
      set arrival $time
      set section required
      set clock 0.0
    }
    if {$section eq "required" && [regexp {^\s*([-\d.]+)\s+[-\d.]+\s+(library hold time|output external delay)} $line -> increment]} {
      set hold $increment
      set capture $clock
    }
  }
  if {$launch eq "" || $capture eq "" || $arrival eq ""} {
    error "unparsed hold path: launch '$launch', capture '$capture', arrival '$arrival'"
  }
  return [list $launch $capture $hold $arrival]
}
foreach to $paths {
  set pin [expr {[llength [get_ports -quiet $to]] ? [get_ports $to] : [get_pins $to]}]
  lassign [path_slack $pin] slack text
  puts "\nHold path to $to at FF\n$text"

  # Add up the hold buffers on the data path
  set buffers 0
  set delay 0.0
  foreach line [split $text \n] {
    if {[regexp {^\s*([-\d.]+)\s+[-\d.]+\s+[\^v]\s+hold\d+/Y} $line -> increment]} {
      incr buffers
      set delay [expr {$delay + $increment}]
    }
  }

  # Time the same path again without derates, then without uncertainty
  if {![regexp {Startpoint: (\S+)} $text -> startpoint]} {
    error "no startpoint in the hold path to $to"
  }
  set from [expr {[llength [get_ports -quiet $startpoint]] ? [get_ports $startpoint] : [get_cells $startpoint]}]
  foreach {side factor} {early 1.0 late 1.0} {
    set_timing_derate -$side $factor -cell_delay
    set_timing_derate -$side $factor -net_delay
  }
  lassign [path_slack $pin $from] underated underated_text
  foreach {side factor} {early 0.95 late 1.05} {
    set_timing_derate -$side $factor -cell_delay
    set_timing_derate -$side $factor -net_delay
  }
  set_clock_uncertainty -hold 0 [get_clocks clk]
  lassign [path_slack $pin $from] uncertain
  set_clock_uncertainty -hold 10 [get_clocks clk]
  puts [format "Terms of %s: slack %.2f ps, %d hold buffers %.2f ps, derates %.2f ps, uncertainty %.2f ps" \
    $to $slack $buffers $delay [expr {$underated - $slack}] [expr {$uncertain - $slack}]]

  # Break the requirement into its parts on the path without derates
  # The launch is the input delay's reference register or the start register, the capture the end's
  # clock pin (the reference register again at an output port).
  lassign [hold_parts $underated_text] launch capture hold arrival
  puts [format "Parts of %s: launch clock %.2f ps, capture clock %.2f ps (%+.2f ps), derates %.2f ps, uncertainty %.2f ps, hold time %.2f ps, own path %.2f ps, hold buffers %.2f ps, slack %.2f ps" \
    $to $launch $capture [expr {$capture - $launch}] [expr {$underated - $slack}] [expr {$uncertain - $slack}] \
    $hold [expr {$arrival - $launch - $delay}] $delay $slack]
}

# Compare the endpoint slacks with another session's, own or sign-off's (in ns)
# Sign-off's fact file holds many kinds of line, of which only its hold slacks are read.
proc read_slacks {file} {
  set slacks {}
  set facts 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[string is double -strict [lindex $fields 0]] && !$facts} {
      dict set slacks [lindex $fields 1] [lindex $fields 0]
    } elseif {![dict size $slacks] && [regexp {^[a-z_]+$} [lindex $fields 0]]} {
      set facts 1
    } elseif {!$facts} {
      error "$file: unparsed line: $line"
    }
    if {$facts && [lindex $fields 0] eq "slack" && [lindex $fields 1] eq "min"} {
      dict set slacks [lindex $fields 5] [expr {[lindex $fields 4] * 1000.0}]
    }
  }
  close $channel
  if {![dict size $slacks]} {
    error "$file holds no hold slacks"
  }
  return $slacks
}

# Report the gap between the sessions over the worst endpoints of one of them
proc compare_worst {label here there side count} {
  set ranked [lsort -real -stride 2 -index 1 [expr {$side eq "here" ? $here : $there}]]
  set pairs {}
  foreach {endpoint slack} $ranked {
    if {![dict exists $here $endpoint] || ![dict exists $there $endpoint]} continue
    lappend pairs [list [dict get $here $endpoint] [dict get $there $endpoint]]
    if {[llength $pairs] == $count} break
  }
  set n [llength $pairs]
  if {$n < 2} {
    error "fewer than two common endpoints for $label"
  }
  set sum_x 0.0; set sum_y 0.0
  foreach pair $pairs { lassign $pair x y; set sum_x [expr {$sum_x + $x}]; set sum_y [expr {$sum_y + $y}] }
  set mean_x [expr {$sum_x / $n}]; set mean_y [expr {$sum_y / $n}]
  set sxx 0.0; set syy 0.0; set sxy 0.0; set low ""; set high ""
  foreach pair $pairs {
    lassign $pair x y
    set sxx [expr {$sxx + ($x - $mean_x) ** 2}]
    set syy [expr {$syy + ($y - $mean_y) ** 2}]
    set sxy [expr {$sxy + ($x - $mean_x) * ($y - $mean_y)}]
    set gap [expr {$y - $x}]
    if {$low eq "" || $gap < $low} { set low $gap }
    if {$high eq "" || $gap > $high} { set high $gap }
  }
  set r [expr {$sxx > 0 && $syy > 0 ? $sxy / sqrt($sxx * $syy) : 0.0}]
  puts [format "%s: %d endpoints, mean %.1f ps here and %.1f ps there, gap %+.1f ps (%+.1f to %+.1f), r = %.2f" \
    $label $n $mean_x $mean_y [expr {$mean_y - $mean_x}] $low $high $r]
}

if {$compare ne ""} {
  set here [read_slacks $out/$name.tsv]
  set there [read_slacks $compare]
  puts "Compared with [file tail $compare]"
  foreach {label filter} {all * "leaf ports" leaf* "other endpoints" other} {
    set mine {}
    dict for {endpoint slack} $here {
      set leaf [string match leaf* $endpoint]
      if {$filter eq "*" || ($filter eq "leaf*" && $leaf) || ($filter eq "other" && !$leaf)} {
        dict set mine $endpoint $slack
      }
    }
    set theirs [dict filter $there script {endpoint slack} {dict exists $mine $endpoint}]
    compare_worst "50 worst here, $label" $mine $theirs here 50
    compare_worst "50 worst there, $label" $mine $theirs there 50
  }
}
