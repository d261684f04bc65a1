# Hold buffers by path class

set stage $::env(CHECK_STAGE)
set database $::env(RESULTS_DIR)/$stage.odb
set slice_lef $::env(SLICE_VIEWS)/wbd_slice.lef
puts "Hold buffers of $::env(DESIGN_NAME) at $stage"

# Check every input before reading any
foreach file [list $database $slice_lef] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}

# Read the cells, the banks and the slice abstract, then the stage
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $slice_lef
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  error "no block in $database"
}

# Apply a bad case if one is given
if {$::env(CHECK_ARGUMENTS) ne ""} {
  puts "Applying [file tail $::env(CHECK_ARGUMENTS)]"
  source $::env(CHECK_ARGUMENTS)
}

# Cell kinds by the kit's master names
# A search that runs through logic stops after this many gates, since hold buffers sit next to their ends.
set depth_limit 8
set units [$block getDbUnitsPerMicron]

proc passes_through {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc is_register {inst} {
  regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]
}

proc single_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Name the end that a load pin or a port stands for, or return "" to search on through the cell
proc end_of {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    if {[$master getName] eq "wbd_slice"} {
      return [list slice_input [$inst getName] $pin]
    }
    return [list bank [$inst getName] $pin]
  }
  if {[is_register $inst]} {
    return [list [expr {$pin eq "SI" || $pin eq "SE" ? "scan_pin" : "register"}] [$inst getName] $pin]
  }
  if {[string match ICG* [$master getName]]} {
    return [list [expr {$pin eq "SE" ? "scan_pin" : "register"}] [$inst getName] $pin]
  }
  return ""
}

proc start_of {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    if {[$master getName] eq "wbd_slice"} {
      return [list slice_output [$inst getName] $pin]
    }
    return [list bank [$inst getName] $pin]
  }
  if {[is_register $inst] || [string match ICG* [$master getName]]} {
    return [list register [$inst getName] $pin]
  }
  if {[string match TIE* [$master getName]]} {
    return [list constant [$inst getName] $pin]
  }
  return ""
}

# Follow a net to the ends that it feeds, through buffers and up to the depth limit through logic
proc ends_from {net} {
  set found {}
  set visited {}
  set todo [list [list $net 0]]
  while {[llength $todo]} {
    set todo [lassign $todo entry]
    lassign $entry net gates
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        dict set found [list output_port [$bterm getName] {}] 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set end [end_of $iterm]
      if {$end ne ""} {
        dict set found $end 1
        continue
      }
      set inst [$iterm getInst]
      set output [single_output $inst]
      if {$output eq "" || [$output getNet] eq "NULL"} continue
      set step [expr {[passes_through $inst] ? 0 : 1}]
      if {$gates + $step > $::depth_limit} {
        dict set found [list logic [$inst getName] {}] 1
        continue
      }
      lappend todo [list [$output getNet] [expr {$gates + $step}]]
    }
  }
  return [dict keys $found]
}

# Follow a net back to the starts that drive it, in the same way
proc starts_from {net} {
  set found {}
  set visited {}
  set todo [list [list $net 0]]
  while {[llength $todo]} {
    set todo [lassign $todo entry]
    lassign $entry net gates
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        dict set found [list input_port [$bterm getName] {}] 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set start [start_of $iterm]
      if {$start ne ""} {
        dict set found $start 1
        continue
      }
      set inst [$iterm getInst]
      set step [expr {[passes_through $inst] ? 0 : 1}]
      if {$gates + $step > $::depth_limit} {
        dict set found [list logic [$inst getName] {}] 1
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
          lappend todo [list [$input getNet] [expr {$gates + $step}]]
        }
      }
    }
  }
  return [dict keys $found]
}

# Give the classes that a pair of start and end falls in
# Scan links come first, so that a buffer on a chain between two functional ends counts as scan.
proc pair_class {start end} {
  lassign $start start_kind start_name start_pin
  lassign $end end_kind end_name end_pin
  set scan_ports [expr {[string match scan_* $end_name] || [string match scan_* $start_name] || [string match scan_* $end_pin]}]
  if {$end_kind eq "scan_pin" || $scan_ports || ($start_kind eq "slice_output" && [string match scan_out* $start_pin])} {
    return scan_links
  }
  if {$start_kind eq "constant"} {
    return ""
  }
  if {$start_kind eq "slice_output"} {
    if {[string match leaf* $start_pin] && $end_kind eq "output_port" && [string match leaf* $end_name]} {
      return slice_leaf_outputs
    }
    return other_slice_outputs
  }
  if {$start_kind eq "input_port"} {
    if {$end_kind eq "slice_input"} {
      return inputs_to_slices
    }
    if {$end_kind in {register bank}} {
      return inputs_to_registers
    }
    return other
  }
  if {$start_kind in {register bank} && $end_kind in {register bank slice_input}} {
    return register_to_register
  }
  return other
}

# Class order: a buffer whose ends fall in several classes counts in the first
set classes {scan_links slice_leaf_outputs other_slice_outputs inputs_to_slices inputs_to_registers register_to_register other}
array set titles {
  scan_links            "scan links"
  slice_leaf_outputs    "slice leaf outputs to die ports"
  other_slice_outputs   "other slice outputs"
  inputs_to_slices      "die inputs to slices"
  inputs_to_registers   "die inputs to top registers and banks"
  register_to_register  "top register to register"
  other                 "other"
}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
  set mixed($class) 0
}

# Sort every hold buffer
set unclassed {}
set by_slice {}
set total 0
set total_area 0.0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr total
  set master [$inst getMaster]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  set total_area [expr {$total_area + $cell_area}]
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
  }
  if {$input in {"" NULL} || $output in {"" NULL}} {
    lappend unclassed "[$inst getName] (unconnected pin)"
    continue
  }
  set starts [starts_from $input]
  set ends [ends_from $output]
  set found {}
  foreach start $starts {
    foreach end $ends {
      set class [pair_class $start $end]
      if {$class ne ""} { dict set found $class 1 }
    }
  }
  if {![dict size $found]} {
    lappend unclassed "[$inst getName] (starts [llength $starts], ends [llength $ends])"
    continue
  }
  foreach class $classes {
    if {[dict exists $found $class]} break
  }
  incr count($class)
  set area($class) [expr {$area($class) + $cell_area}]
  if {[dict size $found] > 1} {
    incr mixed($class)
  }

  # Count the slice outputs by instance
  if {$class in {slice_leaf_outputs other_slice_outputs}} {
    foreach start $starts {
      if {[lindex $start 0] eq "slice_output"} {
        dict incr by_slice "$class [lindex $start 1]"
        break
      }
    }
  }
}

# Report the table
puts [format "%-40s %8s %10s %8s" class buffers "area um2" mixed]
foreach class $classes {
  puts [format "%-40s %8d %10.1f %8d" $titles($class) $count($class) $area($class) $mixed($class)]
}
puts [format "%-40s %8d %10.1f" "all hold buffers" $total $total_area]
foreach key [lsort [dict keys $by_slice]] {
  lassign $key class name
  puts [format "  %-38s %8d" "$titles($class), $name" [dict get $by_slice $key]]
}
puts "Mixed: buffers whose ends also fall in a later class"

# Fail on any buffer that could not be sorted
foreach name $unclassed {
  puts "UNCLASSED: $name"
}
if {[llength $unclassed]} {
  error "[llength $unclassed] hold buffers without a path class"
}
