# Slice partition settings

foreach file [glob [file dirname [info script]]/../lib/*.tcl] {
  source $file
}

# Views
set flow(thresholds) {RVT LVT}
set flow(corners) {SS}
set flow(macros) {fakeregfile_64x64 fakeram7_64x256}
set flow(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}

# Floorplan
set flow(utilization) 0.52
set flow(core_rows) 222
set flow(core_sites) 3736
set flow(core_margin) 1.08
set flow(macro_halo) 2.0
set flow(tap_distance) 25
set flow(pin_layer) M5
set flow(pin_length) 0.4

# Routing
set flow(signal_layers) M2-M6
set flow(clock_layers) M4-M6

# Placement
set flow(density) 0.62
set flow(scan_chains) 8
set flow(scan_band) 5.4

# Clock tree
# The builder takes the strongest buffer for branches and leaves and the smallest for delays. Given the
# eight-fold one as well, it drove the delivery stage's gated registers from eight-fold leaves of about 24
# registers under eight-fold branches, 167 ps from that gate to its registers, against 135 ps with twelve-fold
# leaves of about 38, and every other branch was delayed to match (mean arrival 338.8 ps at SS at the clock
# stage, against 293.5 ps without the eight-fold buffer).
set flow(clock_buffers) {BUFx4_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
