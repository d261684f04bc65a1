# Diagnosis of the top's static IR drop by layer
#
# Solves one rail of the routed top with the same instance powers and bump feed
# points as the sign-off IR run, once as drawn and once with each layer or cut
# level in IR_IDEAL made ideal (its resistance 1e-4 of its own). The drop that
# goes away with a level is that level's share of the worst node's drop.
# This is a diagnosis of the layout for the project's own use; the IR figure of
# record is the sign-off command's.
#
# Environment: CHECK_STAGE (6_final), IR_NET (VDD or VSS), IR_POWER (the
# instance power table of a sign-off run), IR_SOURCES (the bump feed points,
# as the floorplan writes them), IR_IDEAL (a layer list, or "none"),
# IR_OUT (the voltage file to write).

source [file dirname [info script]]/../flow/wbd/setup.tcl
foreach name {CHECK_STAGE IR_NET IR_POWER IR_SOURCES IR_IDEAL IR_OUT} {
  if {![info exists ::env($name)]} {
    error "missing setting $name"
  }
}
set net_name $::env(IR_NET)
# IR_DB names a database that holds its own views, such as the one that the
# sign-off run exported, in place of the stage
set database [expr {[info exists ::env(IR_DEF)] ? $::env(IR_DEF) : [info exists ::env(IR_DB)] ? $::env(IR_DB) : "$::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb"}]
foreach file [list $::env(IR_POWER) $::env(IR_SOURCES) $database] {
  if {![file readable $file]} {
    error "missing input $file"
  }
}

if {[info exists ::env(IR_DEF)]} {
  # A scratch layout, such as a floorplan, read from its DEF with the LEFs in IR_LEFS
  foreach lef $::env(IR_LEFS) {
    read_lef $lef
  }
  read_def $::env(IR_DEF)
} else {
  if {![info exists ::env(IR_DB)]} {
    read_platform
  }
  read_db $database
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Sheet resistance in ohm a square and cut resistance in ohm a cut
# These are the figures of the sign-off IR check's rules for the kit.
set ohms {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
  M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
}
set ideal [expr {$::env(IR_IDEAL) eq "none" ? {} : $::env(IR_IDEAL)}]
foreach layer $ideal {
  if {![dict exists $ohms $layer]} {
    error "unknown layer $layer in IR_IDEAL"
  }
}
dict for {layer value} $ohms {
  if {$layer in $ideal} {
    set value [expr {$value * 1e-4}]
  }
  [$tech findLayer $layer] setResistance $value
}
puts "IR_LAYERS $net_name ideal: [expr {$ideal eq {} ? {none} : $ideal}]"

# Supply voltages
foreach other [$block getNets] {
  switch [$other getSigType] {
    POWER { set_pdnsim_net_voltage -net [$other getName] -voltage 0.7 }
    GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0.0 }
  }
}

# Instance powers of the sign-off run's IR analysis
# Its run script for the net lists each instance's power in watts, the
# slices' from the slice's own run and the banks' with their access power.
set channel [open $::env(IR_POWER)]
set watts ""
while {[gets $channel line] >= 0} {
  if {[regexp {^set ::so::watts \[list (.*)\]$} $line -> watts]} {
    break
  }
}
close $channel
if {$watts eq "" || [llength $watts] % 2} {
  error "no instance power list in $::env(IR_POWER)"
}
if {[llength [info commands set_pdnsim_inst_power]]} {
  proc set_power {inst value} { set_pdnsim_inst_power -inst [$inst getName] -power $value }
} else {
  proc set_power {inst value} { psm::set_inst_power $inst [sta::cmd_scene] $value }
}
# The list gives names without the escapes that the database may keep
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set powered 0
set skipped 0
set total 0.0
foreach {name value} $watts {
  if {![dict exists $by_name $name]} {
    # A scratch layout of an earlier stage lacks the cells that later stages add
    if {[info exists ::env(IR_PARTIAL)]} {
      incr skipped
      continue
    }
    error "no instance $name in the layout"
  }
  set inst [dict get $by_name $name]
  if {![string is double -strict $value]} {
    error "unparsed power of $name: $value"
  }
  if {$value > 0} {
    set_power $inst $value
  }
  set total [expr {$total + $value}]
  incr powered
}
puts [format "IR_LAYERS powers: %d instances, %.1f mW, %d not in the layout" $powered [expr {$total * 1e3}] $skipped]

# Feed the net at the bumps only, from a strap-wide square at each feed point
set points {}
set channel [open $::env(IR_SOURCES)]
while {[gets $channel line] >= 0} {
  if {![regexp "^sources\\.$net_name = \\\[(.*)\\\]\$" $line -> list]} {
    continue
  }
  foreach {- x y} [regexp -all -inline {\["M9", ([-\d.]+), ([-\d.]+)\]} $list] {
    lappend points $x $y
  }
}
close $channel
if {[llength $points] == 0} {
  error "no feed points of $net_name in $::env(IR_SOURCES)"
}
puts "IR_LAYERS feed points: [expr {[llength $points] / 2}]"

if {[llength [info commands set_pdnsim_inst_power]]} {
  # The layout tool takes a file of sources
  set vsrc [file rootname $::env(IR_OUT)].vsrc
  set out [open $vsrc w]
  foreach {x y} $points {
    puts $out [format "%s, %s, 1.5, %s" $x $y [expr {$net_name eq "VDD" ? 0.7 : 0.0}]]
  }
  close $out
  analyze_power_grid -net $net_name -vsrc $vsrc -voltage_file $::env(IR_OUT)
} else {
  # OpenROAD feeds a net over its pins: the grid's pins become plain wires,
  # and a pin box stands at each feed point
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net ir_source]
  }
  set pin [odb::dbBPin_create $port]
  set m9 [$tech findLayer M9]
  set half [expr {round(0.75 * $dbu)}]
  foreach {x y} $points {
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    odb::dbBox_create $pin $m9 [expr {$px - $half}] [expr {$py - $half}] [expr {$px + $half}] [expr {$py + $half}]
  }
  $pin setPlacementStatus FIRM
  analyze_power_grid -net $net_name -voltage_file $::env(IR_OUT)
}
puts "IR_LAYERS done"
