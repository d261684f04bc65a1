# Synthesis with gatesyn

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
file mkdir $out $out/reports
set_thread_count $::env(THREADS)

# Read the slow corner, macros last
set libs $::env(SYNTH_LIBS)
foreach macro $::env(SYNTH_MACROS) {
  lappend libs $platform/lib/NLDM/$macro.lib
}

# Bar cells that layout or scan can't take
# DFFHQx4 has no scan twin and the negative-edge, set-reset and latch cells have no use here.
# Scan flops come in after the floorplan, and clock gates only where the RTL places them.
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
read_liberty -dont_use $barred {*}$libs
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro $::env(SYNTH_MACROS) {
  read_lef $platform/lef/$macro.lef
}

# Read the RTL
set options [list -top $top]
foreach setting $::env(SYNTH_PARAMS) {
  lappend options -parameter $setting
}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $module
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)

# Keep every register under its RTL name and polarity
# Synthesis would else join registers that are equal or constant from reset on, which the
# register-by-register sign-off check against the RTL can't follow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# Keep the module path in every cell name for the count by unit
set_keep_hierarchy -all -across

# Read the functional constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep every clock gate that the RTL places
# Synthesis would else drop a gate whose enable it finds constant.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch $gates
puts "Keeping [llength $gates] clock gates"

# Build for the clock
synthesize -effort high -stages $out/stages

# Write netlist and reports
write_netlist -flat -paths $out/$top.v
report_results > $out/reports/results.txt
report_cell_usage -flat > $out/reports/cells.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 20 > $out/reports/paths.txt
write_register_record -flat $out/reports/registers.tsv
