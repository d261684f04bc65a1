# Slice partition, scan shift mode

set_cmd_units -time ps -capacitance fF

# Clock
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Leave the scan enable free, so that its tree is timed as data here
# The tester changes scan_en only while the clock runs at the shift rate, so its paths have one
# shift period, as long as the five functional cycles that the layout gives them. Shift paths
# are timed with it, since the scan flops then time both inputs.

# Derate cells and nets by 5% for OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, as they have a typical view only
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drive and load every port as the top does
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Count port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Fetch, command and reset inputs from the top's registers
set north_inputs [get_ports {fetch_valid fetch_data[*] cmd_valid cmd_data[*] rst_n scan_en}]
set_input_delay {*}$outside -max 2640 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs

# Scan inputs from the top's chain segment or the slice before
set_input_delay {*}$outside -max 2680 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]

# Mirror tie-off from a tie cell at the top
set_input_delay {*}$outside -max 2280 [get_ports mirror]
set_input_delay {*}$outside -min 0 [get_ports mirror]

# Credit and completion outputs to the top's registers
set north_outputs [get_ports {credit_return cmd_credit_return done_valid done_error}]
set_output_delay {*}$outside -max 2530 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# Scan outputs to the slice after or the top's chain end
set_output_delay {*}$outside -max 2560 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Leaf outputs through the top's leaf buffers to the die's pins
set leaf_outputs [get_ports {leaf*_data[*] leaf*_lane_valid[*] leaf*_strobe}]
set_output_delay {*}$outside -max 3470 $leaf_outputs
set_output_delay {*}$outside -min 0 $leaf_outputs
