# Stage databases

# Write the database, a DEF for other tools and the netlist
proc save_stage {name} {
  set folder $::env(RESULTS_DIR)
  write_db $folder/$name.odb
  write_def $folder/$name.def
  write_verilog $folder/$name.v
  puts "Saved stage $name"
}

# Open a stage with its views and constraints
proc load_stage {name} {
  read_platform
  read_db $::env(RESULTS_DIR)/$name.odb
  read_constraints $::env(SDC_FILE)
  set_layout_rules
}

# Write a report into the stage's report folder and echo it
proc stage_report {name script} {
  set file $::env(REPORTS_DIR)/$name.rpt
  with_output_to_variable text {uplevel 1 $script}
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
  puts -nonewline $text
}

# Name the register from which the constraints count the port delays
# The constraints take the register nearest the mean clock arrival when they are read, and keep
# the words of that choice in the variable outside.
proc report_reference {} {
  if {![info exists ::outside] || [llength $::outside] != 4} {
    error "the constraints named no reference register"
  }
  puts "Port delays count from: [get_full_name [lindex $::outside end]]"
}

# Read the constraints on estimated wires
# Port budgets count from the register nearest the registers' mean clock arrival. Read without
# wires, the top's choice fell on one of the latest registers of its tree, 23.8 ps after the mean at
# FF, and the repair padded the slices' leaf outputs against it with 8,032 hold buffers.
proc read_estimated_constraints {parasitics} {
  estimate_parasitics -$parasitics
  read_constraints $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  release_scan_enable scan_en 5
  report_reference
}

# Tighten the input ports' hold by a guard while hold is repaired
# With several corners loaded, the constraints count port delays from one register, the one nearest
# the registers' mean arrival over all of them. Sign-off times each corner alone, and at FF its register
# can be a few picoseconds earlier than the session's, which leaves an input port's hold that much
# tighter at sign-off than in the repair. The guard is taken off again when the constraints are read.
proc guard_input_hold {guard} {
  if {![info exists ::outside] || [llength $::outside] != 4} {
    error "the constraints named no reference register"
  }
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en"} {
      lappend inputs $port
    }
  }
  set_input_delay {*}$::outside -min [expr {-$guard}] $inputs
  puts "Input hold guard of $guard ps on [llength $inputs] ports"
}

# Take out delay cells that the hold repair put on an input port's path beyond its need
# The repair's delay cells add 12 to 17 ps each at FF, and it reaches its margin in whole cells, partly on the
# placement's estimates at the clock stage, so a port can end a cell past the margin. On a port whose setup
# slack lies under the aim, each delay cell of the port's hold path that drives one pin is tried, the largest
# delay first: it is taken out, and put back where it stood if the port's hold falls under the floor or its
# setup gains under 2 ps, as where the cell also carried a long wire; a cell put back is named kept_ and not
# tried again.
proc port_slack {port kind} {
  set ends [find_timing_paths -from $port -path_delay $kind]
  if {[llength $ends] == 0} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

proc trim_input_hold {floor setup_aim} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set removed {}
  set restored 0
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] eq "scan_en"} continue
    set setup [port_slack $port max]
    if {$setup eq "" || $setup >= $setup_aim} continue
    set tried {}
    while 1 {
      set early [lindex [find_timing_paths -from $port -path_delay min] 0]
      set hold [get_property $early slack]
      set candidates {}
      set input_arrival ""
      foreach point [get_property $early points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin is_port]} continue
        set cell [get_property $pin instance]
        set name [get_full_name $cell]
        if {![string match hold* $name] || ![string match BUF* [get_property $cell ref_name]] || $name in $tried} continue
        if {[get_property $pin direction] eq "input"} {
          set input_arrival $arrival
          continue
        }
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        if {$input_arrival eq "" || [llength $loads] != 1} continue
        set delay [expr {$arrival - $input_arrival}]
        if {$hold - $delay >= $floor} {
          lappend candidates [list $name $delay [get_full_name [lindex $loads 0]] [get_property $cell ref_name]]
        }
      }
      if {[llength $candidates] == 0} break
      lassign [lindex [lsort -real -decreasing -index 1 $candidates] 0] name delay load master
      lappend tried $name
      lassign [[$block findInst $name] getLocation] x y
      remove_buffers [list $name]
      set new_hold [port_slack $port min]
      set new_setup [port_slack $port max]
      if {$new_hold >= $floor && $new_setup >= $setup + 2} {
        lappend removed $name
        set setup $new_setup
        continue
      }
      insert_buffer -buffer_cell $master -load_pins [get_pins $load] -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name kept_${name} -net_name kept_${name}
      incr restored
    }
  }
  puts "Input hold trim: [llength $removed] delay cells taken out ($removed), $restored put back"
  return [llength $removed]
}

# Give a slow input port stronger buffers
# On a port whose setup slack lies under the aim, each two- or three-fold buffer on its latest path that is not
# a delay cell of the hold repair (the input buffer, or one that the slew repair added) is swapped in turn for
# the four-fold and the six-fold one of its threshold, and the one that gives the port the most setup is kept,
# provided the port gains 2 ps at least and its hold stays at the floor or above; else the buffer stays. The
# delay cells that the hold repair puts near the registers can leave the input buffer alone on a long wire,
# where the four-fold one can be slower than the two-fold one and the six-fold one faster, and a two-fold slew
# buffer on a long wire gave a scan input's register a 135 ps slew.
proc strengthen_input_buffers {floor setup_aim} {
  set swapped {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] eq "scan_en"} continue
    set setup [port_slack $port max]
    if {$setup eq "" || $setup >= $setup_aim} continue
    set cells {}
    foreach point [get_property [lindex [find_timing_paths -from $port -path_delay max] 0] points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      set cell [get_property $pin instance]
      if {![string match hold* [get_full_name $cell]]} {
        lappend cells $cell
      }
    }
    foreach cell $cells {
      set master [get_property $cell ref_name]
      if {![regexp {^BUFx[23]_ASAP7_75t_([RL])$} $master -> vt]} continue
      set best $master
      set best_setup [expr {$setup + 2}]
      foreach stronger [list BUFx4_ASAP7_75t_$vt BUFx6f_ASAP7_75t_$vt] {
        replace_cell $cell $stronger
        set new_setup [port_slack $port max]
        set new_hold [port_slack $port min]
        if {$new_setup >= $best_setup && $new_hold >= $floor} {
          set best $stronger
          set best_setup $new_setup
        }
      }
      replace_cell $cell $best
      if {$best ne $master} {
        lappend swapped "[get_full_name $cell] $best"
        set setup [port_slack $port max]
      }
    }
  }
  puts "Input buffers made stronger: [llength $swapped], $swapped"
  return [llength $swapped]
}
