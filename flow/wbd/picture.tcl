# Top level pictures

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $::env(SLICE_LEF)
read_def $::env(DEF)

# Draw the cells and signal wires without the supply mesh, which would cover them
set hide [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
save_image -width 2400 {*}$hide $::env(PNG)

# Draw the store and crossbar band close up
# The cells are smaller than a pixel in the whole die, so only the close-up shows them.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set west ""
set east ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x256"} {
    continue
  }
  set box [$inst getBBox]
  set west [expr {$west eq "" ? [$box xMin] : min($west, [$box xMin])}]
  set east [expr {$east eq "" ? [$box xMax] : max($east, [$box xMax])}]
}
set die [[ord::get_db_block] getDieArea]
set area [list [expr {$west / $dbu - 60}] [expr {[$die yMax] / $dbu - 115}] [expr {$east / $dbu + 60}] [expr {[$die yMax] / $dbu}]]
save_image -width 2400 -area $area {*}$hide [file rootname $::env(PNG)]_store.png
