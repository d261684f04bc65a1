# Scan shift simulation

set options [dict create -netlist {} -out {} -models {} -memories {} -simulate {} -block {} -cut {}]
foreach {name value} $argv {
  if {![dict exists $options $name]} {
    puts stderr "scan_shift: unknown option $name"
    exit 2
  }
  dict set options $name $value
}
foreach name {-netlist -out -models -simulate} {
  if {[dict get $options $name] eq ""} {
    puts stderr "scan_shift: $name is missing"
    exit 2
  }
}

set chains 8
set faults {}

# Record and report a fault
proc fault {message} {
  lappend ::faults $message
  puts "SCAN FAULT: $message"
}

# Expand a connection into its bit nets, most significant first
proc bits {expression ranges} {
  set expression [string trim $expression]
  if {[string index $expression 0] eq "\{"} {
    set result {}
    foreach item [split [string range $expression 1 end-1] ","] {
      lappend result {*}[bits $item $ranges]
    }
    return $result
  }
  if {[string index $expression 0] eq "\\"} {
    return [list [string range $expression 1 end]]
  }
  if {[regexp {^(\d+)'[bB]([01xXzZ_]+)$} $expression -> width digits]} {
    return [lrepeat $width const]
  }
  if {[regexp {^([A-Za-z_][\w$]*)\[(\d+):(\d+)\]$} $expression -> name msb lsb]} {
    set result {}
    for {set bit $msb} {$bit >= $lsb} {incr bit -1} {
      lappend result "$name\[$bit\]"
    }
    return $result
  }
  if {[dict exists $ranges $expression]} {
    lassign [dict get $ranges $expression] msb lsb
    return [bits "$expression\[$msb:$lsb\]" {}]
  }
  return [list $expression]
}

# Read a flat netlist
# Returns the module name, its ports, every instance's master and the scan connections that a trace needs.
proc read_netlist {path} {
  puts "Reading $path"
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all -line {//.*$} $text {} text

  set design [dict create module {} ports {} flops {} buffers {} blocks {}]
  set ranges {}
  set masters {}
  set loads {}
  set index -1
  foreach statement [split $text ";"] {
    incr index
    set statement [string trim $statement]
    if {[regexp {^module\s+(\S+)} $statement -> name]} {
      dict set design module $name
      continue
    }
    if {[regexp {^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)$} $statement -> kind msb lsb name]} {
      if {$msb ne ""} {
        dict set ranges $name [list $msb $lsb]
      }
      if {$kind ne "wire"} {
        dict lappend design ports [list $kind $name $msb $lsb]
      }
      continue
    }

    # Follow assignments as buffers
    # The routed top drives its scan_out bits through assignments from internal nets.
    if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> target source]} {
      set targets [bits $target $ranges]
      set sources [bits $source $ranges]
      if {[llength $targets] != [llength $sources]} {
        fault "unequal widths in the assignment $statement"
        continue
      }
      foreach output $targets input $sources {
        if {$input ne "const"} {
          dict set design buffers "assign $output" [list 0 $output]
          dict lappend loads $input [list "assign $output" A]
        }
      }
      continue
    }
    if {![regexp {^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$} $statement -> master name body]} {
      continue
    }
    set name [lindex [bits $name {}] 0]
    dict incr masters $master
    set pins {}
    foreach {- pin expression} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
      dict set pins $pin $expression
    }

    # Keep the pins that carry a chain: flops, buffers, inverters and the scan pins of blocks
    if {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
      set si [expr {[dict exists $pins SI] ? [lindex [bits [dict get $pins SI] $ranges] 0] : ""}]
      set output [expr {[dict exists $pins QN] ? [lindex [bits [dict get $pins QN] $ranges] 0] : ""}]
      dict set design flops $name [list $master $si $output $index]
      if {$si ne ""} {
        dict lappend loads $si [list $name SI]
      }
    } elseif {[regexp {^(BUF|HB|INV)\w*_ASAP7_75t_[RL]$} $master -> kind]} {
      set input [lindex [bits [dict get $pins A] $ranges] 0]
      set output [lindex [bits [dict get $pins Y] $ranges] 0]
      dict set design buffers $name [list [expr {$kind eq "INV"}] $output]
      dict lappend loads $input [list $name A]
    } elseif {[dict exists $pins scan_in]} {
      set inputs [lreverse [bits [dict get $pins scan_in] $ranges]]
      set outputs [lreverse [bits [dict get $pins scan_out] $ranges]]
      dict set design blocks $name [list $master $outputs]
      for {set bit 0} {$bit < [llength $inputs]} {incr bit} {
        dict lappend loads [lindex $inputs $bit] [list $name "scan_in\[$bit\]"]
      }
    }
  }
  dict set design masters $masters
  dict set design loads $loads
  puts "  module [dict get $design module]: [dict size [dict get $design masters]] cell types,\
    [dict size [dict get $design flops]] flip-flops, [dict size [dict get $design blocks]] hardened blocks"
  return $design
}

# Follow a net through buffers and inverters to the scan inputs and scan outputs that it reaches
# Each result is {kind name index inverters cells}: a flop's SI, a block's scan_in[index] or the port scan_out[index].
proc reach {design net} {
  set loads [dict get $design loads]
  set buffers [dict get $design buffers]
  set found {}
  set queue [list [list $net 0 0]]
  set visited [dict create $net 1]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverters cells
    if {[regexp {^scan_out\[(\d+)\]$} $net -> bit]} {
      lappend found [list port scan_out $bit $inverters $cells]
    }
    if {![dict exists $loads $net]} {
      continue
    }
    foreach load [dict get $loads $net] {
      lassign $load name pin
      if {$pin eq "SI"} {
        lappend found [list flop $name 0 $inverters $cells]
      } elseif {$pin eq "A"} {
        lassign [dict get $buffers $name] invert output
        if {![dict exists $visited $output]} {
          dict set visited $output 1
          set cell [expr {![string match "assign *" $name]}]
          lappend queue [list $output [expr {$inverters + $invert}] [expr {$cells + $cell}]]
        }
      } elseif {[regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
        lappend found [list block $name $bit $inverters $cells]
      }
    }
  }
  return $found
}

# Trace every chain from scan_in[i] through each block in name order, then through the level's own flops, to scan_out[i]
# block_chains gives each block master's chains as {length inversions}; the result gives the design's own.
proc trace_chains {design chains block_chains} {
  set flops [dict get $design flops]
  set blocks [dict get $design blocks]
  set module [dict get $design module]
  set on_chain {}
  set used {}
  set result {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net "scan_in\[$chain\]"
    set length 0
    set own 0
    set inverters 0
    set cells 0
    set inversions 0
    set members {}
    set path {}
    set complete 0
    while {1} {
      set found [reach $design $net]
      if {[llength $found] == 0} {
        fault "$module chain $chain stops at net $net after $length flip-flops, short of scan_out\[$chain\]"
        break
      }
      if {[llength $found] > 1} {
        fault "$module chain $chain: net $net reaches [llength $found] scan inputs ([lrange $found 0 2])"
        break
      }
      lassign [lindex $found 0] kind name bit invert passed
      incr inverters $invert
      incr cells $passed
      incr inversions $invert
      if {$kind eq "port"} {
        if {$bit != $chain} {
          fault "$module chain $chain ends at scan_out\[$bit\]"
        } else {
          set complete 1
        }
        break
      }
      if {$kind eq "flop"} {
        if {[llength $path] < [dict size $blocks]} {
          fault "$module chain $chain passes its own flip-flop $name before [lindex [lsort -dictionary [dict keys $blocks]] [llength $path]]"
          break
        }
        if {[dict exists $on_chain $name]} {
          fault "$module chain $chain passes $name, which chain [dict get $on_chain $name] already holds"
          break
        }
        dict set on_chain $name $chain
        lappend members $name
        incr length
        incr own
        incr inversions
        set net [lindex [dict get $flops $name] 2]
        continue
      }
      if {$bit != $chain} {
        fault "$module chain $chain enters $name at scan_in\[$bit\]"
        break
      }
      if {$own > 0} {
        fault "$module chain $chain enters $name after $own of its own flip-flops"
        break
      }
      if {[dict exists $used $name,$bit]} {
        fault "$module chain $chain enters $name at scan_in\[$bit\] a second time"
        break
      }
      dict set used $name,$bit 1
      lassign [dict get $blocks $name] master outputs
      lassign [lindex [dict get $block_chains $master] $bit] block_length block_inversions
      incr length $block_length
      incr inversions $block_inversions
      lappend path $name
      set net [lindex $outputs $bit]
    }
    if {$complete && $path ne [lsort -dictionary [dict keys $blocks]]} {
      fault "$module chain $chain passes the blocks in the order $path"
    }
    if {$complete} {
      set through [expr {[llength $path] ? "[join $path {, }], then " : ""}]
      puts [format "  %s chain %d: %d flip-flops, %d inversions (%s%d own flip-flops, %d buffers, %d inverters)" \
        $module $chain $length $inversions $through $own [expr {$cells - $inverters}] $inverters]
    }
    lappend result [list [expr {$complete ? $length : 0}] $inversions $members]
  }

  # Every flop on exactly one chain, every block chain passed once
  set missed {}
  dict for {name flop} $flops {
    if {![dict exists $on_chain $name]} {
      lappend missed "$name ([lindex $flop 0])"
    }
  }
  if {[llength $missed]} {
    fault "$module has [llength $missed] flip-flops on no chain, such as [lrange $missed 0 2]"
  }
  dict for {name block} $blocks {
    for {set bit 0} {$bit < $chains} {incr bit} {
      if {![dict exists $used $name,$bit]} {
        fault "$module: no chain passes $name from scan_in\[$bit\]"
      }
    }
  }
  return $result
}

# Cut one link of a chain: the middle flop's scan input is tied to 0
proc write_cut {path design chain_flops out} {
  set victim [lindex $chain_flops [expr {[llength $chain_flops] / 2}]]
  set index [lindex [dict get $design flops $victim] 3]
  set file [open $path]
  set statements [split [read $file] ";"]
  close $file
  set statement [lindex $statements $index]
  if {![regsub {\.SI\([^()]*\)} $statement {.SI(1'b0)} statement]} {
    puts stderr "scan_shift: no scan input found on $victim"
    exit 2
  }
  lset statements $index $statement
  set file [open $out w]
  puts -nonewline $file [join $statements ";"]
  close $file
  puts "Cut the chain at $victim, flip-flop [expr {[llength $chain_flops] / 2 + 1}] of [llength $chain_flops]: $out"
}

# Read the cell models' port lists
proc read_models {folder} {
  set models {}
  foreach path [glob -directory $folder asap7sc7p5t_*.v] {
    set file [open $path]
    set text [read $file]
    close $file
    foreach body [split [string map [list "\nendmodule" \x01] $text] \x01] {
      set start [string first "\nmodule " $body]
      if {$start < 0} {
        continue
      }
      set body [string range $body $start end]
      regexp {^\nmodule\s+(\S+)} $body -> name
      set declarations {}
      foreach {- direction names} [regexp -all -inline {\n\s*(input|output)\s+([^;]+);} $body] {
        foreach port [split $names ","] {
          lappend declarations [list $direction [string trim $port]]
        }
      }
      dict set models $name [list $path $declarations]
    }
  }
  return $models
}

# Write the cells that the kit's models leave out
# Low-threshold cells take the function of their regular twins, and physical cells are empty.
proc write_cells {masters models out} {
  set text "// Cells without a model of their own\n"
  set files {}
  foreach master [lsort $masters] {
    if {[dict exists $models $master]} {
      dict set files [lindex [dict get $models $master] 0] 1
      continue
    }
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
      append text "\nmodule $master;\nendmodule\n"
      continue
    }
    regsub {_L$} $master {_R} twin
    if {$twin eq $master || ![dict exists $models $twin]} {
      fault "no simulation model for cell $master"
      continue
    }
    lassign [dict get $models $twin] path declarations
    dict set files $path 1
    set ports [lmap declaration $declarations {lindex $declaration 1}]
    append text "\nmodule $master ([join $ports {, }]);\n"
    foreach declaration $declarations {
      append text "  [lindex $declaration 0] [lindex $declaration 1];\n"
    }
    append text "  $twin u_twin ([join [lmap port $ports {string cat .$port ( $port )}] {, }]);\nendmodule\n"
  }
  set file [open $out w]
  puts -nonewline $file $text
  close $file
  return [lsort [dict keys $files]]
}

# Write the design under test: scan pins to the bench, every other input at 0
proc write_wrapper {design chains out} {
  set module [dict get $design module]
  set connections {}
  foreach port [dict get $design ports] {
    lassign $port kind name msb lsb
    if {$name in {clk scan_en scan_in scan_out}} {
      lappend connections "    .$name\($name\)"
    } elseif {$kind eq "input"} {
      set width [expr {$msb eq "" ? 1 : abs($msb - $lsb) + 1}]
      lappend connections "    .$name\(${width}'d0\)"
    }
  }
  set file [open $out w]
  puts $file "// Scan shift view of $module"
  puts $file "module scan_dut (\n  input clk,\n  input scan_en,\n  input \[[expr {$chains - 1}]:0\] scan_in,"
  puts $file "  output \[[expr {$chains - 1}]:0\] scan_out\n);\n"
  puts $file "  $module u_design (\n[join $connections ",\n"]\n  );\n\nendmodule"
  close $file
}

# Trace a hardened block's netlist first, so that the chains of a top that holds it as a black box count through it
set netlist [dict get $options -netlist]
set out [dict get $options -out]
file mkdir $out
set block_chains {}
set masters {}
set sources {}
if {[dict get $options -block] ne ""} {
  lassign [split [dict get $options -block] "="] block_name block_path
  puts "Tracing the chains of block $block_name"
  set block [read_netlist $block_path]
  if {[dict get $block module] ne $block_name} {
    fault "$block_path holds [dict get $block module], not $block_name"
  }
  set traced [trace_chains $block $chains {}]
  dict set block_chains $block_name [lmap chain $traced {lrange $chain 0 1}]
  set masters [dict keys [dict get $block masters]]
  lappend sources $block_path
}

# Cut a link for the bad case, then check the copy of the netlist in the output folder
if {[dict get $options -cut] ne ""} {
  set chain [dict get $options -cut]
  set design [read_netlist $netlist]
  set traced [trace_chains $design $chains $block_chains]
  if {[llength $faults]} {
    puts stderr "scan_shift: the netlist to cut is faulty already"
    exit 2
  }
  set cut_path [file join $out [file tail $netlist]]
  write_cut $netlist $design [lindex $traced $chain 2] $cut_path
  set netlist $cut_path
}

puts "Tracing the chains of $netlist"
set design [read_netlist $netlist]
set traced [trace_chains $design $chains $block_chains]
lappend sources $netlist
foreach master [dict keys [dict get $design masters]] {
  if {$master ni $masters} {
    lappend masters $master
  }
}

# Write the bench's inputs: models, netlists, wrapper and each chain's expected length and inversion
set models [read_models [dict get $options -models]]
set design_masters [concat [dict keys $block_chains] [dict get $design module]]
set memory_files [dict get $options -memories]
set memories [lmap path $memory_files {file rootname [file tail $path]}]
set cells [lmap master $masters {expr {$master in $design_masters || $master in $memories ? [continue] : $master}}]
set cell_files [write_cells $cells $models [file join $out cells.v]]
write_wrapper $design $chains [file join $out scan_dut.v]

set list [open [file join $out files.f] w]
foreach path [concat $cell_files [list [file join $out cells.v]] $memory_files $sources \
    [list [file join $out scan_dut.v] tb/scan_shift_tb.sv]] {
  puts $list $path
}
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [lindex $traced $chain] length inversions
  puts $list "+length$chain=$length"
  puts $list "+inverted$chain=[expr {$inversions % 2}]"
}
close $list

# Shift through every chain
set log_path [file join $out shift.log]
puts "Shifting through the chains: [dict get $options -simulate]"
set log [open $log_path w]
set pipe [open |[list sh -c [dict get $options -simulate] 2>@1]]
while {[gets $pipe line] >= 0} {
  puts $line
  puts $log $line
}
set status [catch {close $pipe} message]
close $log
if {$status} {
  fault "the simulation failed: [lindex [split $message \n] 0]"
}
set file [open $log_path]
set passed [regexp -line {^SCAN SHIFT PASS} [read $file]]
close $file
if {!$passed} {
  fault "the bench did not pass, see $log_path"
}

if {[llength $faults]} {
  puts "SCAN CHECK FAIL: [llength $faults] faults in [dict get $design module]"
  exit 1
}
puts "SCAN CHECK PASS: every chain of [dict get $design module] shifts as its netlist says"
