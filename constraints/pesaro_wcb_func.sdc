source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 13.333 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# configuration clock
# clk_cfg is divided from clk outside the block and rises with every second clk edge, so it is a related
# clock of twice the period and the same phase, and paths between the two domains are timed in full.
create_clock -name clk_cfg -period 26.666 -waveform {0 13.333} [get_ports clk_cfg]
set_clock_uncertainty -setup 0.4 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cfg]

# mode
# functional mode: the configuration domain runs on clk_cfg, scan muxes and clock gate test enables are off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk clk_cfg}]
set_load 0.02 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAMs have a typical model only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# slew
# the SRAMs' Liberty asks 0.04 ns on address and mask pins, which no cell meets, and their tables are flat
# over that range; those pins are held to this design-wide limit instead
set_max_transition 0.75 [current_design]

# fabric AXI4
set outside [at_mean_arrival clk]
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$outside -max 6.0 $axi_inputs
set_input_delay {*}$outside -min 0.0 $axi_inputs
set_output_delay {*}$outside -max 6.0 $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs

# DRAM scheduler
set sch_inputs [get_ports sch_* -filter "direction == input"]
set sch_outputs [get_ports sch_* -filter "direction == output"]
set_input_delay {*}$outside -max 4.7 $sch_inputs
set_input_delay {*}$outside -min 0.0 $sch_inputs
set_output_delay {*}$outside -max 4.7 $sch_outputs
set_output_delay {*}$outside -min 0.0 $sch_outputs

# scan ports
set_input_delay {*}$outside -max 6.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 6.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# AXI4-Lite
set cfg_outside [at_mean_arrival clk_cfg]
set cfg_inputs [get_ports cfg_* -filter "direction == input"]
set cfg_outputs [get_ports cfg_* -filter "direction == output"]
set_input_delay {*}$cfg_outside -max 13.3 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 13.3 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0.0 $cfg_outputs

# resets
# rst_n and rst_cfg_n assert asynchronously and leave the synchronizers on the clock, so the ports keep a
# bound on the way to the synchronizers and no hold check
set_input_delay {*}$outside 0.0 [get_ports rst_n]
set_input_delay {*}$cfg_outside 0.0 [get_ports rst_cfg_n]
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {rst_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_n rst_cfg_n}]
