set flow [file dirname [info script]]
set out $::env(STAGE_DIR)
source $flow/setup.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source $flow/repair.tcl

# results
set reports $out/reports/placed
source $flow/reports.tcl
source $flow/checks.tcl
check_placement -verbose
write_db $out/placed.odb
write_def $out/placed.def
write_verilog $out/placed.v
