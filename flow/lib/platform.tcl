# Platform views

# List the kit's cell libraries of one threshold at one corner
proc cell_libraries {vt corner} {
  set folder $::env(PLATFORM_DIR)/lib/NLDM
  set files {}
  foreach {group date suffix} {INVBUF 220122 .lib.gz SIMPLE 211120 .lib.gz AO 211120 .lib.gz OA 211120 .lib.gz SEQ 220123 .lib} {
    lappend files $folder/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date$suffix
  }
  return $files
}

# Read technology, cells and macros, then the timing views of every corner
# The macros have a typical view only, which stands in at every corner.
proc read_platform {} {
  global flow
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $flow(thresholds) {
    read_lef $platform/lef/asap7sc7p5t_28_[string index $vt 0]_1x_220121a.lef
  }
  foreach macro $flow(macros) {
    read_lef $platform/lef/$macro.lef
  }

  if {[llength $flow(corners)] > 1} {
    define_corners {*}$flow(corners)
  }
  foreach corner $flow(corners) {
    set option [expr {[llength $flow(corners)] > 1 ? [list -corner $corner] : {}}]
    foreach vt $flow(thresholds) {
      foreach file [cell_libraries $vt $corner] {
        read_liberty {*}$option $file
      }
    }
    foreach macro $flow(macros) {
      read_liberty {*}$option $platform/lib/NLDM/$macro.lib
    }
  }
}

# Set wire values, routing layers and barred cells
proc set_layout_rules {} {
  global flow
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $flow(signal_layers) -clock $flow(clock_layers)
  set_dont_use $flow(dont_use)
}
