set out_dir $env(SYNTH_OUT)
set top jialing_hdr

# LIBRARIES
# LVT comes first and sets the units (ps, fF), SLVT serves the paths that need it.
read_liberty $env(SYNTH_CELL_LIBS)

# The RVT buffers are read only for the port driver that the constraints name.
read_liberty -dont_use *_ASAP7_75t_R $env(SYNTH_DRIVER_LIBS)
read_liberty $env(SYNTH_MACRO_LIBS)

# CELLS
# Same list as the platform, which bars the smallest drives to ease routing.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Every flop needs a scan twin for the swap after floorplan (SDFHx* for DFFHQNx*).
# DFFHQx4 has none, and scan flops, latches and falling-edge flops are left to the layout.
set_dont_use {DFFHQx4_* DFFLQ* SDF* DHL* DLL*}

# DESIGN
read_rtl -top $top -parameter NUM_DIRECTIONS=$env(NUM_DIRECTIONS) $env(SYNTH_RTL)
set_reset_inputs {rst_n ctrl_rst_n}

# Cells keep their unit's path in their names, while logic is still optimised across units.
set_keep_hierarchy -all -across

# Registers must pair by name with the RTL for the sign-off check, so none is dropped or joined.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $env(SYNTH_THREADS)

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Every clock gate stands in its wrapper as u_icg. An always-enabled one would otherwise be
# folded into its clock.
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -stages $out_dir/stages

# NETLIST
write_netlist -flat -paths $out_dir/$top.v

# REPORTS
report_results > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_self_check > $out_dir/self_check.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/checks.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_checks -group_count 100000 -format end > $out_dir/endpoints.rpt

file delete -force $out_dir/paths_by_unit.rpt
foreach unit {u_front u_direction u_merge u_output u_control u_shadow u_meta_pipe} {
  report_checks -path_count 3 -to [get_cells $unit/*] >> $out_dir/paths_by_unit.rpt
}
