# Utilization of a saved stage

source [file dirname [info script]]/../flow/lib/platform.tcl
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
set stage $::env(CHECK_STAGE)
set database $::env(RESULTS_DIR)/$stage.odb
puts "Utilization of $::env(DESIGN_NAME) at $stage"

# Bounds of each stage
# The floorplan band is the one that the floorplan target check holds.
set bounds(2_floorplan) {0.515 0.53}
set bounds(6_final) {0.0 0.60}
if {![info exists bounds($stage)]} {
  error "no utilization bound for stage $stage"
}
if {![file readable $database]} {
  error "missing input $database"
}

# Read the cells and macros, then the stage
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeregfile_64x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  error "no block in $database"
}

# Apply a bad case if one is given
if {$::env(CHECK_ARGUMENTS) ne ""} {
  puts "Applying [file tail $::env(CHECK_ARGUMENTS)]"
  source $::env(CHECK_ARGUMENTS)
}

# Add up cell and macro area
# Tap and fill cells are left out, as the floorplan target check leaves out the taps and fill is placed only at the end.
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    incr left_out
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
if {$core_area <= 0 || $cell_area <= 0} {
  error "no core or no cells in $database"
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "Cells: %d, %.1f um2 (%d tap and fill cells left out)" $cells $cell_area $left_out]
puts [format "Macros: %.1f um2" $macro_area]
puts [format "Core: %.1f um2" $core_area]

# Hold the figure to the stage's bound
lassign $bounds($stage) low high
set text [format "utilization at %-12s %.3f, wanted %.3f to %.3f" $stage $utilization $low $high]
if {$utilization < $low || $utilization > $high} {
  puts "TARGET MISSED: $text"
  exit 1
}
puts "target met     $text"
