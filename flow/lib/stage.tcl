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
