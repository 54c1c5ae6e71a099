set flow [file dirname [info script]]
set out $::env(STAGE_DIR)
source $flow/setup.tcl
set block [ord::get_db_block]
source $flow/floorplan.tcl
source $flow/pdn.tcl
source $flow/reserved_tracks.tcl
source $flow/scan_swap.tcl

# checks
set reports $out/reports
source $flow/reports.tcl
source $flow/checks.tcl
write_db $out/floorplan.odb
write_def $out/floorplan.def
