# Hand-off files timed alone

set design $::env(HANDOFF_DESIGN)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set folder $::env(HANDOFF_DIR)
set output $::env(HANDOFF_OUTPUT)
set platform $::env(PLATFORM_DIR)
set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3}
set level [expr {$design eq "flat" ? "wbd" : $design}]
puts "Timing the hand-off of $design in $mode mode at $corner from $folder"

# Find a level's SPEF: one file for every corner, or one for this corner
proc level_spef {folder level corner} {
  set single $folder/$level/$level.spef
  set own $folder/$level/${level}_$corner.spef
  if {[file exists $single] && [file exists $own]} {
    error "both $single and $own are handed off"
  }
  return [expr {[file exists $own] ? $own : $single}]
}

# List every input and stop on any that is missing
# The timer links a netlist on the kit's abstracts, so the kit's LEF is read as well as its Liberty.
set abstracts [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L} {
  lappend abstracts $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set libraries {}
foreach vt {RVT LVT} {
  foreach {group date suffix} {INVBUF 220122 .lib.gz SIMPLE 211120 .lib.gz AO 211120 .lib.gz OA 211120 .lib.gz} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date$suffix
  }
  lappend libraries $::env(HANDOFF_LIBERTY)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram7_256x256 fakeregfile_64x64 fakeram7_64x256} {
  lappend abstracts $platform/lef/$macro.lef
  lappend libraries $platform/lib/NLDM/$macro.lib
}

# Take the hand-off folder's files, or those that the environment names in their place
# The project's side of the flat comparison names the flow's netlists and sign-off's extraction.
proc input {name default} {
  expr {[info exists ::env(HANDOFF_[string toupper $name])] ? $::env(HANDOFF_[string toupper $name]) : $default}
}
set netlists [list [input ${level}_netlist $folder/$level/$level.v]]
set parasitics [list {} [input ${level}_spef [level_spef $folder $level $corner]]]
if {$design eq "wbd"} {
  lappend abstracts $folder/wbd_slice/wbd_slice.lef
  lappend libraries $folder/wbd_slice/wbd_slice_$corner.lib
}
if {$design eq "flat"} {
  set netlists [linsert $netlists 0 [input wbd_slice_netlist $folder/wbd_slice/wbd_slice.v]]
  set slice_spef [input wbd_slice_spef [level_spef $folder wbd_slice $corner]]
  foreach slice $slices {
    lappend parasitics $slice $slice_spef
  }
}
set sdc [input sdc $folder/$level/${level}_${mode}_$corner.sdc]
foreach file [concat $abstracts $libraries $netlists [lmap {path file} $parasitics { set file }] [list $sdc]] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}

# Read the kit's and the hand-off's views, then link the netlists
foreach file $abstracts {
  read_lef $file
}
suppress_message STA 1212
foreach file $libraries {
  read_liberty $file
}
foreach file $netlists {
  read_verilog $file
}
link_design {*}[expr {$design eq "flat" ? "-hier" : ""}] $level

# Read each level's parasitics, a slice's under its instance
foreach {path file} $parasitics {
  puts "Reading [file tail $file][expr {$path eq "" ? "" : " for $path"}]"
  if {$path eq ""} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
}

# Fail on any net with loads that the parasitics leave out
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation \n] {
  if {[string match Found* $line] || [string trim $line] eq ""} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet [string trim $line]]]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1} {
    incr unannotated
    puts "Unannotated: [string trim $line]"
  }
}
if {$unannotated} {
  error "$unannotated nets with loads have no parasitics"
}

# Constrain with the hand-off constraints of this mode and corner, on the built tree
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Write the worst setup and hold slack, then each port's, in ps
set lines [list "worst $design $corner [worst_slack -max] [worst_slack -min]"]
foreach port [concat [all_inputs] [all_outputs]] {
  lappend lines "port [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
set channel [open $output.partial w]
puts $channel [join $lines \n]
close $channel
file rename -force $output.partial $output
puts [format "Worst setup %.3f ps, worst hold %.3f ps, %d ports" [worst_slack -max] [worst_slack -min] [expr {[llength $lines] - 1}]]
