source /opt/signoff/sdc.tcl

# CLOCKS
# Both clocks shift at 100 MHz from aligned edges.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ctrl_clk -period 10000 [get_ports ctrl_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode holds the scan enable high, so every flop loads from its scan input
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they carry twice the margin of the cells.
set sram_cells [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# NORTH: SCAN CHAINS
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# WEST AND EAST: PIXELS AND METADATA
# The tester holds the functional inputs and ignores the functional outputs while it shifts.
# These ports keep their budgets so that each has a delay, and their paths are cut.
set_input_delay {*}$outside -max 320 [get_ports pix_in_*]
set_input_delay {*}$outside -min 0 [get_ports pix_in_*]
set_input_delay {*}$outside -max 450 [get_ports meta_in_*]
set_input_delay {*}$outside -min 0 [get_ports meta_in_*]
set_output_delay {*}$outside -max 320 [get_ports pix_out_*]
set_output_delay {*}$outside -min 0 [get_ports pix_out_*]
set_output_delay {*}$outside -max 450 [get_ports meta_out_*]
set_output_delay {*}$outside -min 0 [get_ports meta_out_*]
set_false_path -from [get_ports {pix_in_* meta_in_*}]
set_false_path -to [get_ports {pix_out_* meta_out_*}]

# NORTH: AXI4-LITE AND INTERRUPT
# Held and ignored by the tester during shift, as above.
set outside [at_mean_arrival ctrl_clk]
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [concat [get_ports axi_* -filter "direction == output"] [get_ports irq]]
set_input_delay {*}$outside -max 900 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 900 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs
set_false_path -from $axi_inputs
set_false_path -to $axi_outputs

# NORTH: RESETS
# Both resets are asynchronous at the port and clear only their two-flop synchronisers,
# each followed by one register stage whose output resets its domain synchronously.
# They keep the functional bound of one core period (clk_period, from the grade's period
# file), which keeps each clear net short, and the
# hold check is dropped because no clock launches the port.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports ctrl_rst_n]
set_false_path -hold -from [get_ports ctrl_rst_n]
