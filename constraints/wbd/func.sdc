# Top level, functional mode

set_cmd_units -time ps -capacitance fF

# Clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Hold the scan enable low so that only functional paths are timed
set_case_analysis 0 [get_ports scan_en]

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

# Fill interface
set fill_inputs [get_ports {fill_valid fill_header[*] fill_data[*]}]
set_input_delay {*}$outside -max 450 $fill_inputs
set_input_delay {*}$outside -min 0 $fill_inputs
set_output_delay {*}$outside -max 450 [get_ports fill_ready]
set_output_delay {*}$outside -min 0 [get_ports fill_ready]

# Descriptor interface
set desc_inputs [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$outside -max 400 $desc_inputs
set_input_delay {*}$outside -min 0 $desc_inputs
set_output_delay {*}$outside -max 400 [get_ports desc_ready]
set_output_delay {*}$outside -min 0 [get_ports desc_ready]

# Status and readback interface
set stat_outputs [get_ports {stat_valid stat_data[*]}]
set_output_delay {*}$outside -max 400 $stat_outputs
set_output_delay {*}$outside -min 0 $stat_outputs
set_input_delay {*}$outside -max 400 [get_ports stat_ready]
set_input_delay {*}$outside -min 0 [get_ports stat_ready]

# Leaf ports
set leaf_outputs [get_ports {leaf*_data[*] leaf*_lane_valid[*] leaf*_strobe}]
set_output_delay {*}$outside -max 500 $leaf_outputs
set_output_delay {*}$outside -min 0 $leaf_outputs

# Reset and scan ports
set other_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 400 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
