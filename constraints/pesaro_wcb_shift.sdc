source /opt/signoff/sdc.tcl

# shift clock
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# mode
# scan shift: the clock mux hands clk to the configuration domain, the reset synchronizers are bypassed, the
# clock gates are held open and every scan flop takes its scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# the tester holds clk_cfg low while shifting, since the clock mux hands clk to its domain
set_case_analysis 0 [get_ports clk_cfg]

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

# scan ports
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 20.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 20.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# functional ports
# the tester holds them while a pattern shifts, and every port is on clk in this mode
set functional_inputs [get_ports {axi_* sch_* cfg_*} -filter "direction == input"]
set functional_outputs [get_ports {axi_* sch_* cfg_*} -filter "direction == output"]
set_input_delay {*}$outside -max 13.3 $functional_inputs
set_input_delay {*}$outside -min 0.0 $functional_inputs
set_output_delay {*}$outside -max 13.3 $functional_outputs
set_output_delay {*}$outside -min 0.0 $functional_outputs

# resets
# in test mode the resets reach the flops straight past the bypassed synchronizers and stay inactive while
# shifting, so the ports keep a bound and no hold check
set_input_delay {*}$outside 0.0 [get_ports {rst_n rst_cfg_n}]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {rst_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_n rst_cfg_n}]
