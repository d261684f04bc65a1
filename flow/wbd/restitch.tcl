# Scan chain reordering by clock leaf

# Return the input pins that a net reaches through buffers, and the buffers passed
proc reached_inputs {net} {
  set pins {}
  set buffers {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      lappend pins $bterm
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [$inst findITerm Y] ne "NULL"} {
        lappend buffers $inst
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend pins $iterm
      }
    }
  }
  return [list $pins $buffers]
}

# Reorder the top's own segment of each chain so that flops on one clock leaf follow each other
# Two neighbours on different leaves see the skew and the derated part of the tree that they do
# not share, and every such link needed hold buffers. The leaves are visited in the order of
# their flops' mean place on the segment, so the chain keeps its way across the die.
proc restitch_by_clock_leaf {chains first_block} {
  set block [ord::get_db_block]
  set moved 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set head [[$first_block findITerm "scan_out\[$chain\]"] getNet]
    set flops {}
    set path_buffers {}
    set net $head
    set tail ""
    while 1 {
      lassign [reached_inputs $net] pins buffers
      set scan_pins [lmap pin $pins {
        expr {[string match *dbITerm* $pin] && [[$pin getMTerm] getName] eq "SI" ? $pin : [continue]}
      }]
      if {[llength $scan_pins] == 1} {
        lappend path_buffers {*}$buffers
        set inst [[lindex $scan_pins 0] getInst]
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
        continue
      }
      set port [lmap pin $pins {expr {[string match *dbBTerm* $pin] ? $pin : [continue]}}]
      if {[llength $scan_pins] || [llength $port] != 1 || [[lindex $port 0] getName] ne "scan_out\[$chain\]"} {
        error "chain $chain: the segment after [llength $flops] flops reaches [llength $scan_pins] scan inputs and [llength $port] ports"
      }
      set tail $net
      break
    }

    # Order the leaves by their flops' mean place on the segment
    set groups [dict create]
    set index 0
    foreach inst $flops {
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $index $inst]
      incr index
    }
    set keyed {}
    dict for {leaf members} $groups {
      set sum 0
      foreach member $members {
        incr sum [lindex $member 0]
      }
      lappend keyed [list [expr {double($sum) / [llength $members]}] [lmap member $members {lindex $member 1}]]
    }
    set order {}
    foreach group [lsort -real -index 0 $keyed] {
      lappend order {*}[lindex $group 1]
    }

    # Rewire the scan inputs, then move the port's feed to the new last flop
    set first_net [[[lindex $flops 0] findITerm SI] getNet]
    foreach inst $flops {
      [$inst findITerm SI] disconnect
    }
    set net $first_net
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
    }
    # Move the output port to the new last flop and remove the buffers that fed it from the old one
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $net
    while {$old ne $tail && [llength [$old getBTerms]] == 0} {
      set loads [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      set drivers [lmap iterm [$old getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] || [llength $drivers] != 1} {
        break
      }
      set inst [[lindex $drivers 0] getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        break
      }
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $old
      set old $input
    }

    # Remove the buffers that the old links left without a load
    foreach inst $path_buffers {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [llength [$output getITerms]] + [llength [$output getBTerms]] <= 1} {
        if {$output ne "NULL"} {
          odb::dbNet_destroy $output
        }
        odb::dbInst_destroy $inst
      }
    }
    incr moved [llength $flops]
    puts "Chain $chain: [llength $flops] top flip-flops on [dict size $groups] clock leaves"
  }
  return $moved
}
