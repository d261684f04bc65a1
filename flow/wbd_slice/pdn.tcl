# Slice power grid

# Join every supply pin to its net
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Run M1 and M2 rails on the cell rows, M5 straps up and M6 straps across
# The M6 straps are the block's supply pins, which the top reaches through M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# Give each net an M6 strap of 0.416 um every 2.7 um
# The top's analysis draws the slice's whole current from the centre of each M6 pin strap. With
# 0.288 um straps every 5.4 um the top's drop was 6.15% against its 2.0% share, and 40 of its
# 43 mV lay along these pins (see the IR record of the closure work).
add_pdn_stripe -grid core -layer M6 -width 0.416 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the lane-mask table's M4 supply pins to the M5 straps that cross it
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo 2.0 -default
add_pdn_connect -grid macros -layers {M4 M5}

# Feed each FIFO macro from M5 straps of its own, 1.08 um apart
# The core straps cross a FIFO macro, 8.36 um wide, once per net, and its current then ran up to 7 um
# along M4 pins 96 nm wide, a drop of 1.8% against the slice's 1.0%. Eight straps a net, joined to
# every M4 pin and to the M6 straps above, keep that run under 0.6 um.
define_pdn_grid -name fifo -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo 2.0
add_pdn_stripe -grid fifo -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid fifo -layers {M4 M5}
add_pdn_connect -grid fifo -layers {M5 M6}

pdngen
