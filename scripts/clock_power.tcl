# Clock network power of a top stage in the sustained run

source [file dirname [info script]]/../flow/wbd/setup.tcl
set stage $::env(CHECK_STAGE)
set activity_file $::env(CLOCK_ACTIVITY)
foreach file [list $::env(RESULTS_DIR)/$stage.odb $activity_file] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}

# Load the stage at the typical corner, as sign-off's power is reported
set flow(corners) {TT}
set ::clock_tree_built 1
load_stage $stage
set_propagated_clock [all_clocks]
if {[file readable $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
  set wires "extracted wires"
} else {
  estimate_parasitics -placement
  set wires "placement estimates"
}

# Read the sustained run's toggle rates and duty cycles by pin name
# The run names a pin as instance.pin, in transitions a second. Tree cells that the stage built anew
# are not in it, so each takes the activity of the clock pin or gate output that feeds its branch.
array set rates {}
set channel [open $activity_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
    set rates([string map {\\ {}} $name]) [list $rate $duty]
  }
}
close $channel
if {![info exists rates(clk)]} {
  error "$activity_file gives no activity for clk"
}
puts "Pins in the run's activity: [array size rates]"

# Set a pin's activity from transitions a second, counted per period of the 1 ns clock
proc set_rate {pin rate} {
  set_power_activity -pins $pin -activity [expr {[lindex $rate 0] * 1e-9}] -duty [lindex $rate 1]
}

# Walk the tree from the clock port, giving every tree cell its branch's activity
set block [ord::get_db_block]
set clock_rate $rates(clk)
set tree_cells {}
set pending [list [list [$block findNet clk] $clock_rate 0 0]]
set matched 0
set inherited 0
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net rate level gated
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![drives_clock $inst]} continue
    set master [[$inst getMaster] getName]
    set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
    set key [string map {\\ {}} [$inst getName]].$output
    if {[info exists rates($key)]} {
      set out_rate $rates($key)
      incr matched
    } elseif {[string match ICG* $master]} {
      error "no activity for the clock gate [$inst getName]"
    } else {
      set out_rate $rate
      incr inherited
    }
    set_rate [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $rate
    set_rate [get_pins [$inst getName]/$output] $out_rate
    if {[string match ICG* $master]} {
      set enable [string map {\\ {}} [$inst getName]].ENA
      if {![info exists rates($enable)]} {
        error "no activity for the clock gate enable $enable"
      }
      set_rate [get_pins [$inst getName]/ENA] $rates($enable)
    }
    lappend tree_cells [$inst getName]
    set is_gate [string match ICG* $master]
    set fanout [llength [lsearch -all -inline -not [lmap pin [[[$inst findITerm $output] getNet] getITerms] {$pin isInputSignal}] 0]]
    set place([string map {\\ {}} [$inst getName]]) [list $level [expr {$gated || $is_gate}] $fanout]
    lappend pending [list [[$inst findITerm $output] getNet] $out_rate [expr {$level + 1}] [expr {$gated || $is_gate}]]
  }
}
set_power_activity -input_ports clk -activity [expr {[lindex $clock_rate 0] * 1e-9}] -duty [lindex $clock_rate 1]
puts "Tree cells: [llength $tree_cells] ($matched with the run's activity, $inherited with their branch's)"

# Sum the tree cells' power by cell
with_output_to_variable text { report_power -instances [get_cells $tree_cells] -digits 6 }
set total 0.0
set rows 0
set table {}
array set by_kind {}
foreach line [split $text \n] {
  if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> internal switching leakage power name]} continue
  if {![string is double -strict $power]} continue
  set master [get_property [get_cells $name] ref_name]
  lappend table [list $name $master {*}$place([string map {\\ {}} $name]) $power]
  if {![info exists by_kind($master)]} { set by_kind($master) {0 0.0} }
  lassign $by_kind($master) count sum
  set by_kind($master) [list [incr count] [expr {$sum + $power}]]
  set total [expr {$total + $power}]
  incr rows
}
if {$rows != [llength $tree_cells]} {
  puts $text
  error "the power report gave $rows of [llength $tree_cells] tree cells"
}
puts "Clock network of $stage on $wires, sustained run's activity, TT"
foreach key [lsort [array names by_kind]] {
  lassign $by_kind($key) count sum
  puts [format "  %-24s %4d  %.3f mW" $key $count [expr {$sum * 1e3}]]
}
puts [format "Clock network power: %.3f mW" [expr {$total * 1e3}]]

# Write each tree cell's level, gating and power for a closer look
if {[info exists ::env(CLOCK_POWER_TABLE)] && $::env(CLOCK_POWER_TABLE) ne ""} {
  set channel [open $::env(CLOCK_POWER_TABLE) w]
  puts $channel "cell\tmaster\tlevel\tgated\tfanout\tpower_w"
  foreach row $table {
    puts $channel [join $row \t]
  }
  close $channel
}
