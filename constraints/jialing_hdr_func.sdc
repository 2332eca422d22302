source /opt/signoff/sdc.tcl

# CLOCKS
# ctrl_clk is divided from clk outside the block with rising edges aligned, so the two
# are defined on their own ports and timed against each other as related clocks. The
# grade's period file sets clk_period (ps) before this file is read.
if {![info exists clk_period]} {
  error "clk_period is not set: read the grade's period file first"
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ctrl_clk -period [expr {2 * $clk_period}] [get_ports ctrl_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode holds the scan enable low, so every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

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

# WEST: PIXELS AND METADATA IN
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 320 [get_ports pix_in_*]
set_input_delay {*}$outside -min 0 [get_ports pix_in_*]
set_input_delay {*}$outside -max 450 [get_ports meta_in_*]
set_input_delay {*}$outside -min 0 [get_ports meta_in_*]

# EAST: PIXELS AND METADATA OUT
set_output_delay {*}$outside -max 320 [get_ports pix_out_*]
set_output_delay {*}$outside -min 0 [get_ports pix_out_*]
set_output_delay {*}$outside -max 450 [get_ports meta_out_*]
set_output_delay {*}$outside -min 0 [get_ports meta_out_*]

# NORTH: AXI4-LITE AND INTERRUPT
set outside [at_mean_arrival ctrl_clk]
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$outside -max 900 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 900 [concat $axi_outputs [get_ports irq]]
set_output_delay {*}$outside -min 0 [concat $axi_outputs [get_ports irq]]

# NORTH: SCAN
# The chains idle in this mode, so scan_in feeds no capture and nothing outside samples scan_out.
# Each port still gets a delay, as every port must, and its setup paths are cut. The hold check
# from scan_in to its first flop is the one that shift mode makes, so it stays, and the flow's
# hold repair in this mode covers it. Until the chains are stitched the ports are unconnected
# and these lines are skipped.
if {[llength [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]]} {
  set outside [at_mean_arrival clk]
  set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
  set_input_delay {*}$outside -min 0 [get_ports scan_in*]
  set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
  set_output_delay {*}$outside -min 0 [get_ports scan_out*]
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
}

# NORTH: RESETS
# Both resets are asynchronous at the port and clear only their two-flop synchronisers,
# each followed by one register stage whose output resets its domain synchronously.
# A bound of one core period keeps each clear net short, and the hold check is dropped
# because no clock launches the port.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports ctrl_rst_n]
set_false_path -hold -from [get_ports ctrl_rst_n]
