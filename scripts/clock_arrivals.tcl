# Clock arrivals at the top's clock pins on sign-off's parasitics, at one corner

source [file dirname [info script]]/../flow/wbd/setup.tcl
set corner $::env(ARRIVAL_CORNER)
set spef $::env(ARRIVAL_SPEF)
set out $::env(ARRIVAL_OUT)
set stage [expr {[info exists ::env(ARRIVAL_STAGE)] ? $::env(ARRIVAL_STAGE) : "6_final"}]
set spread_limit [expr {[info exists ::env(ARRIVAL_SPREAD_LIMIT)] ? $::env(ARRIVAL_SPREAD_LIMIT) : ""}]
set inputs [list $::env(RESULTS_DIR)/$stage.odb constraints/wbd/func.sdc]
if {$spef ni {placement global_routing}} {
  lappend inputs $spef
}
foreach file $inputs {
  if {![file readable $file]} {
    error "missing input $file"
  }
}
file mkdir $out

# Load the stage at this corner alone, on extracted wires or the stage's estimates, functional mode
# Only the routed stage is read on extraction, as sign-off reads it. Earlier stages show what the
# layout tool saw when it built and repaired the tree.
proc read_wires {spef} {
  if {$spef in {placement global_routing}} {
    estimate_parasitics -$spef
  } else {
    read_spef $spef
  }
}
set flow(corners) [list $corner]
set ::clock_tree_built 1
set ::env(SDC_FILE) [file normalize constraints/wbd/func.sdc]
load_stage $stage
set_propagated_clock [all_clocks]
read_wires $spef
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_wires $spef
set_case_analysis 0 [get_ports scan_en]

# Apply a bad case if one is given
if {[info exists ::env(CHECK_ARGUMENTS)] && $::env(CHECK_ARGUMENTS) ne ""} {
  puts "Applying [file tail $::env(CHECK_ARGUMENTS)]"
  source $::env(CHECK_ARGUMENTS)
}

# Read the arrival of the rising edge at a clock pin, midway between early and late
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Sort the clock pins into the top's registers, the banks and the slices
set block [ord::get_db_block]
set classes {registers banks slices}
foreach class $classes {
  set times($class) {}
}
set arrival [dict create]
set leaf [dict create]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set cell [get_full_name [get_property $pin instance]]
  set master [[$block findInst $cell] getMaster]
  set class [expr {[$master isBlock] ? ([string match fakeram* [$master getName]] ? "banks" : "slices") : "registers"}]
  set time [clock_arrival $pin]
  lappend times($class) [list $time $name]
  dict set arrival $name $time
  dict set leaf $name [get_full_name [get_property [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0] instance]]
}
if {![llength $times(registers)]} {
  error "no register clock pins at the top"
}

proc mean {pairs} {
  return [expr {[tcl::mathop::+ {*}[lmap pair $pairs {lindex $pair 0}]] / double([llength $pairs])}]
}

set report [open $out/arrivals_$corner.txt w]
proc say {text} {
  puts $text
  puts $::report $text
}

# Print each class's spread and mean, and the pins that set the spread
set register_mean [mean $times(registers)]
say [format "Clock arrivals at %s of %s on %s, mean of the top's registers %.1f ps" $corner $stage [file tail $spef] $register_mean]
foreach class $classes {
  if {![llength $times($class)]} continue
  set sorted [lsort -real -index 0 $times($class)]
  set first [lindex $sorted 0 0]
  set last [lindex $sorted end 0]
  say [format "%-9s %s: %5d pins, mean %.1f ps, earliest %.1f, latest %.1f, spread %.1f ps" \
    $class $corner [llength $sorted] [mean $sorted] $first $last [expr {$last - $first}]]
  set shown [expr {$class eq "registers" ? 5 : [llength $sorted]}]
  foreach pair [lrange $sorted 0 [expr {$shown - 1}]] {
    lassign $pair time name
    set side [expr {$class eq "registers" ? "early" : "pin  "}]
    say [format "  %s %+7.1f ps  %s  (driver %s)" $side [expr {$time - $register_mean}] $name [dict get $leaf $name]]
  }
  if {$class eq "registers"} {
    foreach pair [lrange $sorted end-4 end] {
      lassign $pair time name
      say [format "  late  %+7.1f ps  %s  (driver %s)" [expr {$time - $register_mean}] $name [dict get $leaf $name]]
    }
  }
}

# Spread of the top's registers by leaf buffer: the leaves that set the earliest and the latest
set by_leaf [dict create]
foreach pair $times(registers) {
  lassign $pair time name
  dict lappend by_leaf [dict get $leaf $name] $time
}
set leaves {}
dict for {driver values} $by_leaf {
  lappend leaves [list [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] $driver [llength $values]]
}
set leaves [lsort -real -index 0 $leaves]
say "Leaf drivers of the top's registers: [llength $leaves]"
foreach entry [concat [lrange $leaves 0 4] [lrange $leaves end-4 end]] {
  lassign $entry time driver count
  say [format "  leaf %+7.1f ps  %3d registers  %s" [expr {$time - $register_mean}] $count $driver]
}

# The five worst setup paths at the slow corner, with the clock arrivals at their two registers
if {$corner eq "SS"} {
  say "Five worst setup paths at $corner, clock arrivals from the registers' mean"
  foreach path [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    set from [get_property $path startpoint]
    set to [get_property $path endpoint]
    set launch ---
    set capture ---
    set from_cell [get_property $from instance]
    set to_cell [get_property $to instance]
    foreach {side cell} [list launch $from_cell capture $to_cell] {
      if {$cell eq ""} continue
      foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock==1"] {
        set name [get_full_name $pin]
        if {[dict exists $arrival $name]} {
          set $side [format %+.1f [expr {[dict get $arrival $name] - $register_mean}]]
        }
      }
    }
    say [format "  slack %7.2f ps  launch %7s  capture %7s  %s -> %s" [get_property $path slack] $launch $capture \
      [get_full_name $from] [get_full_name $to]]
  }
}

# Judge the spread of the top's registers
set sorted [lsort -real -index 0 $times(registers)]
set spread [expr {[lindex $sorted end 0] - [lindex $sorted 0 0]}]
close $report
if {$spread_limit ne ""} {
  if {$spread > $spread_limit} {
    puts [format "TARGET MISSED: the top's registers spread over %.1f ps at %s, over %.1f ps" $spread $corner $spread_limit]
    exit 1
  }
  puts [format "target met     the top's registers spread over %.1f ps at %s, at most %.1f ps" $spread $corner $spread_limit]
}
