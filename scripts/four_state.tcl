# Four-state reset simulation

package require json

set options [dict create -design design.json -out {} -models {} -simulate {} -drop-reset {}]
foreach {name value} $argv {
  if {![dict exists $options $name]} {
    puts stderr "four_state: unknown option $name"
    exit 2
  }
  dict set options $name $value
}
foreach name {-out -models -simulate} {
  if {[dict get $options $name] eq ""} {
    puts stderr "four_state: $name is missing"
    exit 2
  }
}

set out [dict get $options -out]
file mkdir $out

# Read the design's sources and memory models
set file [open [dict get $options -design]]
set design [json::json2dict [read $file]]
close $file
set sources [dict get $design files]
set memories {}
foreach macro [dict get $design macros] {
  if {[file exists rtl/models/$macro.v]} {
    lappend memories rtl/models/$macro.v
  }
}
puts "Design [dict get $design top]: [llength $sources] source files, [llength $memories] memory models"

# Remove one register's reset in a copy of its source, for the bad case
# The first assignment of a constant to the register, which is its reset, becomes a hold.
if {[dict get $options -drop-reset] ne ""} {
  lassign [split [dict get $options -drop-reset] ":"] path register
  if {$path ni $sources} {
    puts stderr "four_state: $path is not a source of the design"
    exit 2
  }
  set file [open $path]
  set text [read $file]
  close $file
  set pattern "(\\m$register\\s*<=\\s*)\[0-9\]+'\[bdh\]\[0-9a-fA-F_\]+\\s*;"
  if {![regsub $pattern $text "\\1$register;" text]} {
    puts stderr "four_state: no constant assignment to $register in $path"
    exit 2
  }
  set copy [file join $out $path]
  file mkdir [file dirname $copy]
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  set sources [lmap source $sources {expr {$source eq $path ? $copy : $source}}]
  puts "Removed the reset of $register in $copy"
}

# Write the file list: the kit's clock-gate cell, memory models, sources and bench
set list [open [file join $out files.f] w]
foreach folder [dict get $design inc] {
  puts $list "+incdir+$folder"
}
foreach path [concat [glob -directory [dict get $options -models] asap7sc7p5t_SEQ_*.v] $memories $sources \
    tb/four_state_tb.sv] {
  puts $list $path
}
close $list

# Simulate from an unknown state
set faults 0
set log_path [file join $out sim.log]
puts "Simulating: [dict get $options -simulate]"
set log [open $log_path w]
set pipe [open |[list sh -c [dict get $options -simulate] 2>@1]]
while {[gets $pipe line] >= 0} {
  puts $line
  puts $log $line
}
if {[catch {close $pipe} message]} {
  puts "X CHECK FAULT: the simulation failed: [lindex [split $message \n] 0]"
  incr faults
}
close $log
set file [open $log_path]
set passed [regexp -line {^FOUR STATE PASS} [read $file]]
close $file
if {!$passed} {
  puts "X CHECK FAULT: the bench did not pass, see $log_path"
  incr faults
}

if {$faults} {
  puts "X CHECK FAIL"
  exit 1
}
puts "X CHECK PASS: no control output is unknown after reset"
