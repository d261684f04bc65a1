# Reference registers of the slice's stages against sign-off's

source [file dirname [info script]]/../flow/wbd_slice/setup.tcl
set corner $::env(REFERENCE_CORNER)
set spef $::env(REFERENCE_SPEF)
set timing $::env(REFERENCE_TIMING)
set reports $::env(REPORTS_DIR)
foreach file [list $::env(RESULTS_DIR)/6_final.odb $spef $timing] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}

# Load the routed slice at one corner on sign-off's parasitics
set flow(corners) [list $corner]
set ::clock_tree_built 1
load_stage 6_final
set_propagated_clock [all_clocks]
read_spef $spef
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Take the register that sign-off's timing of this corner counted from
set channel [open $timing]
set chosen ""
foreach line [split [read $channel] \n] {
  if {[regexp {^reference\tclk\t(\S+)\t} $line -> chosen]} break
}
close $channel
if {$chosen eq ""} {
  error "$timing names no reference register"
}

# Read the register that each stage's report names
set names {}
foreach stage {clock global_route route final} {
  set file $reports/$stage.rpt
  if {![file readable $file]} {
    error "missing report $file"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {Port delays count from: (\S+)} $text -> name]} {
    error "$file names no reference register"
  }
  lappend names $stage $name
}
lappend names signoff $chosen

# Give each register's arrival against the registers' mean at this corner
set sinks [lindex [::clock_arrival::sinks clk] 1]
set mean [::clock_arrival::mean $sinks]
set arrivals {}
dict for {pin time} $sinks {
  dict set arrivals [get_full_name $pin] $time
}
puts [format "Reference registers at %s, mean clock arrival %.1f ps" $corner $mean]
foreach {stage name} $names {
  if {![dict exists $arrivals $name]} {
    error "$name is no register clock pin of the routed slice"
  }
  set time [dict get $arrivals $name]
  puts [format "reference %-13s %-3s %+7.1f ps  %s" $stage $corner [expr {$time - $mean}] $name]
}
