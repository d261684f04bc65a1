# Flow check cases

source [file dirname [info script]]/../flow/$::env(DESIGN_NAME)/setup.tcl
load_stage $::env(CHECK_STAGE)

# Run one bad case, which must stop in the check that it names
set case $::env(CHECK_ARGUMENTS)
set expected ""
puts "Running [file tail $case]"
if {![catch {source $case} message]} {
  error "the flow checks passed [file tail $case]"
}
if {$expected eq "" || ![string match "*$expected*" $message]} {
  error "[file tail $case] stopped elsewhere: $message"
}
puts "CAUGHT: $message"
