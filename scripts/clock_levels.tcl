# Clock across the levels

puts "Clock across the levels in $::env(FLAT_MODE) at $::env(FLAT_CORNER)"
source [file dirname [info script]]/flat_load.tcl

# Apply a bad case if one is given
if {[info exists ::env(CHECK_ARGUMENTS)] && $::env(CHECK_ARGUMENTS) ne ""} {
  puts "Applying [file tail $::env(CHECK_ARGUMENTS)]"
  source $::env(CHECK_ARGUMENTS)
}

set levels [concat top $slices]
set offset_limit 30.0
set missed 0
set report [open $out/${mode}_$corner.txt w]

# Print a line and keep it in the report
proc say {text} {
  puts $text
  puts $::report $text
}

# Record a target
proc judge {ok text} {
  if {$ok} {
    say "target met     $text"
  } else {
    say "TARGET MISSED: $text"
    incr ::missed
  }
}

proc level_of {name} {
  foreach slice $::slices {
    if {[string match $slice/* $name]} { return $slice }
  }
  return top
}

# Read the arrival of the rising clock edge at a clock pin, midway between early and late
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival $pin}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^\(clk \^\) r ([-0-9.]+):([-0-9.]+) f ([-0-9.]+|---):([-0-9.]+|---)} $line -> early late fall_early fall_late]} {
      return [expr {($early + $late) / 2.0}]
    }
    if {[regexp {^\(clk \^\) r ---:--- f ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  error "no arrival of clk at [get_full_name $pin]"
}

# Measure every register and SRAM clock pin
set arrivals [dict create]
set cell_arrivals [dict create]
foreach pin [all_registers -clock_pins] {
  set time [clock_arrival $pin]
  dict set arrivals [get_full_name $pin] $time
  dict set cell_arrivals [get_full_name [get_property $pin instance]] $time
}
if {![dict size $arrivals]} {
  error "no register clock pins"
}
say "Register and SRAM clock pins: [dict size $arrivals]"

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Gather the insertion of each level
foreach level $levels {
  set times($level) {}
}
dict for {name time} $arrivals {
  lappend times([level_of $name]) $time
}
set die_times [dict values $arrivals]
set die_mean [mean $die_times]
set die_min [tcl::mathfunc::min {*}$die_times]
set die_max [tcl::mathfunc::max {*}$die_times]
say [format "%-10s %7s %9s %9s %9s" level count mean min max]
foreach level $levels {
  if {![llength $times($level)]} {
    error "no clock pins in $level"
  }
  set level_mean($level) [mean $times($level)]
  say [format "%-10s %7d %9.1f %9.1f %9.1f" $level [llength $times($level)] $level_mean($level) \
    [tcl::mathfunc::min {*}$times($level)] [tcl::mathfunc::max {*}$times($level)]]
}
say [format "%-10s %7d %9.1f %9.1f %9.1f" die [llength $die_times] $die_mean $die_min $die_max]
say [format "Skew across the die: %.1f ps" [expr {$die_max - $die_min}]]
say [format "Mean register clock arrival of the timing scripts, without the SRAMs and clock gates: %.1f ps" [mean_clock_arrival clk]]

# Hold each slice's mean to the top's mean
foreach slice $slices {
  set gap [expr {$level_mean($slice) - $level_mean(top)}]
  judge [expr {abs($gap) <= $offset_limit}] [format "%-26s %+.1f ps, wanted within %.0f ps" \
    "$slice mean from top" $gap $offset_limit]
}

# Find the port registers of each slice
# The clock is left out, and so is the mirror input, which a tie cell holds constant.
set register_cells [dict create]
foreach cell [all_registers -cells] {
  dict set register_cells [get_full_name $cell] 1
}
foreach slice $slices {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $slice/*] {
    set port [get_property $pin name]
    set direction [get_property $pin direction]
    if {$port in {clk mirror}} continue
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
      set leaf [$iterator next]
      if {[get_property $leaf is_hierarchical] || ![string match $slice/* [get_full_name $leaf]]} continue
      if {$direction eq "input" && [get_property $leaf direction] eq "input"} {
        lappend inputs $leaf
      }
      if {$direction eq "output" && [get_property $leaf direction] eq "output"} {
        lappend outputs $leaf
      }
    }
    $iterator finish
  }
  set found [dict create]
  if {[llength $inputs]} {
    foreach end [get_fanout -flat -endpoints_only -from $inputs] {
      set name [get_full_name $end]
      set cell [file dirname $name]
      if {[file tail $name] in {D SI} && [dict exists $register_cells $cell] && [string match $slice/* $name]} {
        dict set found $cell input
      }
    }
  }
  if {[llength $outputs]} {
    foreach start [get_fanin -flat -startpoints_only -to $outputs] {
      set name [get_full_name $start]
      set cell [file dirname $name]
      if {[dict exists $register_cells $cell] && [string match $slice/* $name]} {
        dict set found $cell output
      }
    }
  }
  set port_cells($slice) $found
  say "Port registers of $slice: [dict size $found] ([llength $inputs] input loads, [llength $outputs] output drivers)"
  if {![dict size $found]} {
    error "no port registers found in $slice"
  }
}

# Hold every port register to the die's mean
say [format "%-10s %7s %9s %9s  %s" level ports earliest latest "worst register"]
foreach slice $slices {
  set worst_gap 0.0
  set worst_name ""
  set outside 0
  set earliest ""
  set latest ""
  dict for {cell side} $port_cells($slice) {
    if {![dict exists $cell_arrivals $cell]} {
      error "no clock arrival at port register $cell"
    }
    set gap [expr {[dict get $cell_arrivals $cell] - $die_mean}]
    if {$earliest eq "" || $gap < $earliest} { set earliest $gap }
    if {$latest eq "" || $gap > $latest} { set latest $gap }
    if {abs($gap) > abs($worst_gap) || $worst_name eq ""} {
      set worst_gap $gap
      set worst_name $cell
    }
    if {abs($gap) > $offset_limit} {
      incr outside
    }
  }
  say [format "%-10s %7d %+9.1f %+9.1f  %s (%s)" $slice [dict size $port_cells($slice)] $earliest $latest $worst_name [dict get $port_cells($slice) $worst_name]]
  judge [expr {$outside == 0}] [format "%-26s %+.1f ps, %d outside, wanted within %.0f ps" \
    "$slice port registers" $worst_gap $outside $offset_limit]
}

# Read the slew limits of one Liberty file into pin_limits and cell_defaults, in ps
proc read_limits {file} {
  global pin_limits cell_defaults
  set channel [open $file]
  if {[string match *.gz $file]} {
    zlib push gunzip $channel
  }
  set scale 1.0
  set default ""
  set cell ""
  set pin ""
  while {[gets $channel line] >= 0} {
    if {[regexp {time_unit\s*:\s*"?1(ps|ns)"?} $line -> unit]} {
      set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
    } elseif {[regexp {default_max_transition\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      set default [expr {$value * $scale}]
    } elseif {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
      set pin ""
      dict set cell_defaults $cell $default
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    } elseif {$cell ne "" && $pin ne "" && [regexp {^\s*max_transition\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      dict set pin_limits $cell/$pin [expr {$value * $scale}]
    }
  }
  close $channel
}

# Read the limits of every library in use at this corner
set pin_limits [dict create]
set cell_defaults [dict create]
set liberty_files {}
foreach vt $flow(thresholds) {
  lappend liberty_files {*}[cell_libraries $vt $corner]
}
foreach macro $flow(macros) {
  lappend liberty_files $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}
foreach file $liberty_files {
  read_limits $file
}
puts "Read the slew limits of [dict size $cell_defaults] cells"

# Take the SDC's clock path limit where it sets one
set sdc_limit ""
foreach file [list constraints/wbd/$mode.sdc constraints/wbd_slice/func.sdc] {
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_max_transition\s+(.*-clock_path.*)$} $line -> arguments]} {
      foreach word $arguments {
        if {[string is double -strict $word]} { set sdc_limit $word }
      }
    }
  }
  close $channel
}
if {$sdc_limit ne ""} {
  say "Clock slew limit: $sdc_limit ps from set_max_transition -clock_path in the SDC"
} else {
  say "Clock slew limit: each pin's Liberty max_transition, as the SDC sets no clock path limit"
}

# Find the limit of one cell pin
proc pin_limit {cell port} {
  global pin_limits cell_defaults sdc_limit
  if {$sdc_limit ne ""} {
    return $sdc_limit
  }
  if {[dict exists $pin_limits $cell/$port]} {
    return [dict get $pin_limits $cell/$port]
  }
  if {[dict exists $cell_defaults $cell] && [dict get $cell_defaults $cell] ne ""} {
    return [dict get $cell_defaults $cell]
  }
  error "no max_transition for $cell/$port"
}

# Measure the slew at every cell pin of the clock network
foreach level $levels {
  set clock_pins($level) 0
  set worst($level) {}
}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} continue
  set port [get_property $pin liberty_port]
  if {$port eq ""} continue
  set cell [get_property [get_property $port lib_cell] name]
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "no slew at [get_full_name $pin]"
  }
  set limit [pin_limit $cell [get_property $port name]]
  set name [get_full_name $pin]
  set level [level_of $name]
  incr clock_pins($level)
  set margin [expr {$limit - $slew}]
  if {![llength $worst($level)] || $margin < [lindex $worst($level) 0]} {
    set worst($level) [list $margin $slew $limit $name $cell]
  }
}

# Hold the worst pin of each level to its limit
say [format "%-10s %7s %9s %9s %9s  %s" level pins slew limit margin "worst pin"]
foreach level $levels {
  if {![llength $worst($level)]} {
    error "no clock network pins in $level"
  }
  lassign $worst($level) margin slew limit name cell
  say [format "%-10s %7d %9.1f %9.1f %9.1f  %s (%s)" $level $clock_pins($level) $slew $limit $margin $name $cell]
}
foreach level $levels {
  lassign $worst($level) margin slew limit name
  judge [expr {$margin >= 0}] [format "%-26s %.1f ps, wanted at most %.1f ps" "$level clock slew" $slew $limit]
}

# Close the report with the outcome
set result [expr {$missed ? "MISSED $missed" : "met"}]
say [format "Clock across the levels %s %s: %s" $mode $corner $result]
close $report
if {$missed} {
  exit 1
}
