set out $env(SYNTH_DIR)
set threads [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]
set cells $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set srams $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set platform $env(FLOW_HOME)/platforms/sky130hd

# libraries
# the first library sets the units, so the SRAMs come last
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $srams/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_liberty $srams/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $srams/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
read_lef $srams/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
set_thread_count $threads

# cells
# flops are mapped to the kinds that have a scan twin, since the layout swaps each one for its scan flop
set_dont_use {
  sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dfbbp_* sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__dfrbp_*
  sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlrt*
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port

# registers
# registers stay as written, so that sign-off's RTL check and the equivalence proof pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
# values that the language leaves open are fixed as the design is read, as the word-level reference needs
read_rtl -top pesaro_wcb -undefined fixed {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

# synthesis
# the word-level copy of the design as read is the reference of the register-paired equivalence proofs
synthesize -stages $out/stages -words $out/words.v
write_netlist $out/pesaro_wcb.v
report_results
report_cell_usage -flat
