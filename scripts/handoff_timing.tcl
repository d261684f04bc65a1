# Worst and port slacks of a routed level

source [file dirname [info script]]/handoff_session.tcl
set output $::env(HANDOFF_OUTPUT)
puts "Timing $level at $corner with $::env(HANDOFF_SDC)"
read_level_constraints $::env(HANDOFF_SDC)

# Write the worst setup and hold slack, then each port's, in ps
# An untimed check reads INF, and the comparison takes it as a value of its own.
set lines [list "worst $level $corner [worst_slack -max] [worst_slack -min]"]
foreach port [concat [all_inputs] [all_outputs]] {
  lappend lines "port [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
set channel [open $output.partial w]
puts $channel [join $lines \n]
close $channel
file rename -force $output.partial $output
puts [format "Worst setup %.3f ps, worst hold %.3f ps, %d ports" [worst_slack -max] [worst_slack -min] [expr {[llength $lines] - 1}]]
