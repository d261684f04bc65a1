# Flat session of the top and its slices

source [file dirname [info script]]/../flow/lib/platform.tcl
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_DIR)
set top_results $::env(TOP_RESULTS)
set slice_results $::env(SLICE_RESULTS)
set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3}
file mkdir $out

# Take each level's parasitics of this corner from its sign-off run
# Sign-off extracts again with the kit's via resistances, so the flat figures are on what it signed off.
set signoff_runs [file normalize $top_results/../../signoff]
if {[info exists ::env(SIGNOFF_RUNS)]} {
  set signoff_runs $::env(SIGNOFF_RUNS)
}
set top_spef $signoff_runs/wbd/parasitics/$corner.spef
set slice_spef $signoff_runs/wbd_slice/parasitics/$corner.spef

set top_timing $signoff_runs/wbd/timing/$mode/$corner/sta.tsv

# Check every input before reading any
set inputs [list $top_results/6_final.v $top_spef $slice_results/6_final.v $slice_spef \
  constraints/wbd/$mode.sdc constraints/wbd_slice/func.sdc $top_timing]
foreach file $inputs {
  if {![file readable $file]} {
    error "missing input $file"
  }
}

# Read technology, cells and every macro at one corner
set flow(thresholds) {RVT LVT}
set flow(macros) {fakeram7_256x256 fakeregfile_64x64 fakeram7_64x256}
set flow(corners) [list $corner]
read_platform

# Link the top with the routed slice netlist in place of its view
read_verilog $slice_results/6_final.v
read_verilog $top_results/6_final.v
link_design -hier wbd

# Read the top's parasitics, then each slice's under its instance
read_spef $top_spef
foreach slice $slices {
  read_spef -path $slice $slice_spef
}

# Fail on any net with loads that a parasitic file leaves out
# A driver without a net or loads, such as an unused carry output of a full adder, has no wires to extract.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing [dict create top 0 {*}[concat {*}[lmap slice $slices { list $slice 0 }]]]
set unloaded 0
foreach line [split $annotation \n] {
  if {[string match Found* $line] || [string trim $line] eq ""} continue
  set name [string trim $line]
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {![llength $net] || [llength [get_pins -quiet -of_objects $net]] <= 1} {
    incr unloaded
    continue
  }
  set owner top
  foreach slice $slices {
    if {[string match $slice/* $name]} { set owner $slice }
  }
  dict incr missing $owner
  puts "Unannotated: $name"
}
puts "Drivers without loads: $unloaded"
dict for {owner count} $missing {
  puts "Unannotated nets in $owner: $count"
}
if {[tcl::mathop::+ {*}[dict values $missing]]} {
  error "parasitics do not annotate every net"
}

# Count the die's port delays from the register that the top's sign-off counts them from
# The constraints take the register nearest the mean clock arrival, and over both levels' registers
# that mean lies some 9 ps later at FF than over the top's own, which the top's sign-off and its
# hand-off constraints use. Left to pick its own, flat timing of release 1.1 read the die's outputs
# 6.5 ps worse in hold than sign-off (stat_data[24], +2.0 against +8.5 ps at FF).
set channel [open $top_timing]
set reference ""
foreach line [split [read $channel] \n] {
  if {[regexp {^reference\tclk\t(\S+)\t} $line -> reference]} break
}
close $channel
if {$reference eq ""} {
  error "$top_timing names no reference register"
}
set channel [open constraints/wbd/$mode.sdc]
set text [read $channel]
close $channel
set fixed "set outside \[list -clock clk -reference_pin \[get_pins {$reference}\]\]"
if {![regsub {set outside \[at_mean_arrival clk\]} $text [string map {\\ \\\\ & \\&} $fixed] text]} {
  error "constraints/wbd/$mode.sdc takes no reference from the helper"
}
set channel [open $out/${mode}_${corner}_reference.sdc w]
puts -nonewline $channel $text
close $channel
puts "Die port delays count from sign-off's reference: $reference"

# Constrain on the built clock tree
set ::clock_tree_built 1
read_sdc $out/${mode}_${corner}_reference.sdc
set_propagated_clock [all_clocks]

# Derate the slices' SRAMs by 10%, as the top's SDC names only its own banks
set slice_sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $slice_sram_cells
set_timing_derate -late 1.10 -cell_delay $slice_sram_cells
