# Equivalence job for eqcheck

lassign $argv folder top netlist stages removed constants
set libraries [lrange $argv 6 end]

# Copy the netlist into the job's folder without the removed output ports
# eqcheck refuses paths through links and inputs in its own folder, so every input sits one folder below it.
set channel [open $netlist]
set text [read $channel]
close $channel
foreach port $removed {
  regsub -all "\\m$port,\\s*" $text {} text
  regsub -all ",\\s*$port\\)" $text ")" text
  if {![regsub -all "(\\n\\s*)output(\\s+\\\[\[^\\\]\]*\\\])?\\s+$port;" $text "\\1wire\\2 $port;" text]} {
    error "the netlist has no output port $port"
  }
}
file mkdir $folder/net
set channel [open $folder/net/net.v w]
puts -nonewline $channel $text
close $channel

# Copy the synthesis stages as hints
file delete -force $folder/stages
file copy $stages $folder/stages

# Write the job
set constant_map [join [lmap {name value} $constants {string cat "$name: $value"}] {, }]
set channel [open $folder/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['ref/ref.v', 'ref/ref.v.boxes'\]"
puts $channel "  - \['net/net.v', 'ref/ref.v.boxes'\]"
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: \[[join [lmap file $libraries {string cat ' $file '}] {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: free"
puts $channel "coarse_cells: true"
puts $channel "clock: \['clk'\]"
puts $channel "constants: {$constant_map}"
puts $channel "hints: \['stages'\]"
puts $channel "report_json: 'report.json'"
puts $channel "log_file: 'eqcheck.log'"
puts $channel "budget_wall_s: 900"
puts $channel "threads: [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]"
close $channel
puts "Wrote $folder/job.yaml"
