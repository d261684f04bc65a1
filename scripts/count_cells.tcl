# Cell count by unit

lassign $argv netlist depth
if {$depth eq ""} {
  set depth 1
}
set channel [open $netlist]
set text [read $channel]
close $channel

# Count instances of cells by the leading levels of their names
# Synthesis keeps each cell's module path in its name, so the first levels of the name give its unit.
set total 0
foreach {match cell name} [regexp -all -inline -line {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(} $text] {
  if {$cell in {module input output wire assign inout}} {
    continue
  }
  set name [string trimleft $name \\]
  set parts [split $name .]
  set levels [expr {min($depth, [llength $parts] - 1)}]
  set unit [expr {$levels > 0 ? [join [lrange $parts 0 $levels-1] .] : "(top)"}]
  dict incr counts $unit
  if {[regexp {^fake} $cell]} {
    dict incr macros $unit
  }
  incr total
}

# Report the units, largest first
puts [format "%-40s %8s %7s %7s" unit cells share macros]
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  set macro_count [expr {[dict exists $macros $unit] ? [dict get $macros $unit] : 0}]
  puts [format "%-40s %8d %6.1f%% %7d" $unit $count [expr {100.0 * $count / $total}] $macro_count]
}
puts [format "%-40s %8d" total $total]
