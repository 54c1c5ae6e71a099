# worst paths of a sign-off run, reported again with input pins so that wire and cell delays part
# reads the sign-off's own database, parasitics and effective constraints of one mode and corner
set run $::env(SIGNOFF_RUN)
set corner $::env(CORNER)
set here $run/timing/$::env(MODE)/$corner

foreach lib [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib \
               $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
               $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib] {
  read_liberty $lib
}
read_db $run/layout/final.odb

set spef $run/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
# the effective constraints were written in the sign-off's units, femtofarads
set_cmd_units -capacitance fF
read_sdc $here/effective.sdc

report_checks -path_delay $::env(SIDE) -group_path_count 5 -format full_clock_expanded \
  -fields {input_pins slew cap fanout} -digits 4 > $::env(OUTPUT)
