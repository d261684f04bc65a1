# Top level, scan shift mode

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

# Derate the store banks by 10%, as they have a typical view only
set sram_cells [get_lib_cells */fakeram7_256x256]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Count port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port gets 2.0 ns in shift
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
