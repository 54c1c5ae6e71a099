set flow [file dirname [info script]]
set out $::env(STAGE_DIR)
source $flow/setup.tcl
set block [ord::get_db_block]
source $flow/eco1_clock_hold.tcl
set reports $out/reports/eco_shift
file mkdir $reports
source $flow/eco_shift.tcl
write_db $out/shift.odb
