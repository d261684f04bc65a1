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
