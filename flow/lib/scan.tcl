# Scan insertion

# Swap every flip-flop for its scan twin
# The kit's scan flops have only QN and no reset, so only DFFHQN has a twin that keeps its function.
proc insert_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x\d+)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
      if {[regexp {^(DFF|DHL|DLL)} $master]} {
        error "[$inst getName] is a $master, which has no scan twin"
      }
      continue
    }
    set twin [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr count
  }
  puts "Swapped $count flip-flops for scan flip-flops"
  return $count
}

# Return the scan flip-flops with their placed centres
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $flops
}

# Order flops north to south in bands, alternating west and east in each band
proc serpentine {flops band} {
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {-([lindex $flop 2] / $band)}] $flop
  }
  set order {}
  set east 1
  foreach key [lsort -integer [dict keys $rows]] {
    set sorted [lsort -integer -index 1 [dict get $rows $key]]
    lappend order {*}[expr {$east ? $sorted : [lreverse $sorted]}]
    set east [expr {!$east}]
  }
  return $order
}

# Stitch the flops into chains by location, chain i from scan_in[i] to scan_out[i]
# Each chain takes one stripe of the block, west to east, so that no chain crosses another.
proc stitch_scan_chains {chains in_port out_port buffer band_microns} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set band [expr {round($band_microns * [$block getDbUnitsPerMicron])}]
  set flops [lsort -integer -index 1 [scan_flops]]
  set total [llength $flops]
  set first 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set stripe [serpentine [lrange $flops $first $last] $band]
    set first [expr {$last + 1}]

    # Feed the chain from its input port
    set input [$block findBTerm "$in_port\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "$in_port\[$chain\]"]
      $input connect $net
    }

    # Link each flop's output to the next flop's scan input
    foreach flop $stripe {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $net
      }
    }

    # Drive the output port from the last flop through a buffer of its own
    set output [$block findBTerm "$out_port\[$chain\]"]
    release_port $output
    set port_net [odb::dbNet_create $block "$out_port\[$chain\]"]
    $output connect $port_net
    set driver [odb::dbInst_create $block [$db findMaster $buffer] "scan_out_buffer_$chain"]
    [$driver findITerm A] connect $net
    [$driver findITerm Y] connect $port_net
    set box [$output getBBox]
    $driver setLocation [$box xMin] [expr {[$box yMin] - [[$driver getMaster] getHeight] * 4}]
    $driver setPlacementStatus PLACED
    puts "Chain $chain: [llength $stripe] flip-flops"
  }
}

# Cut an output port from its constant driver and remove the logic that then drives nothing
proc release_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
    set driver [lindex [$net getITerms] 0]
    odb::dbNet_destroy $net
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set inputs [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}
    }]
    odb::dbInst_destroy $inst
    set net [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
  }
}

# Time the scan enable as data in the layout, with the cycles that it has in shift mode
proc release_scan_enable {port cycles} {
  unset_case_analysis [get_ports $port]
  set_multicycle_path -setup $cycles -from [get_ports $port]
  set_multicycle_path -hold [expr {$cycles - 1}] -from [get_ports $port]
}
