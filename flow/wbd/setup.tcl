# Top level settings

foreach file [glob [file dirname [info script]]/../lib/*.tcl] {
  source $file
}

# Views
set flow(thresholds) {RVT LVT}
set flow(corners) {SS}
set flow(macros) {fakeram7_256x256}
set flow(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}
set flow(slice_lef) $::env(SLICE_LEF)
set flow(slice_lib) $::env(SLICE_LIB)

# Read the slice abstract after the kit's views
# The slice is a hardened block, so its LEF and timing view come from its own flow.
rename read_platform read_kit_platform
proc read_platform {} {
  global flow
  read_kit_platform
  read_lef $flow(slice_lef)
  read_liberty $flow(slice_lib)
}

# Floorplan
set flow(leaf_rows) 20
set flow(crossbar_band) 20.0
set flow(edge_margin) 2.16
set flow(channel) 4.32
set flow(fill_gap) 36.0
set flow(utilization) 0.45
set flow(macro_halo) 0.54
set flow(macro_side_halo) 2.16
set flow(tap_distance) 25
set flow(pin_layer) M5
set flow(pin_length) 0.4
set flow(pin_pitch) 0.096

# Bumps of the cluster over the strip, each rail on its own 50 um grid
set flow(bump_pitch) 50.0
set flow(bump_origin) {VDD {25.0 35.0} VSS {50.0 10.0}}
set flow(bump_points) {-6.0 0.0 6.0}

# Routing
set flow(signal_layers) M2-M7
set flow(clock_layers) M4-M7

# Placement
set flow(density) 0.70
set flow(scan_chains) 8

if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
