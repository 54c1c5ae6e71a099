set flow [file dirname [info script]]
set out $::env(STAGE_DIR)
source $flow/setup.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $out/reports/global
source $flow/route.tcl

# results
set parasitics {estimate_parasitics -global_routing}
source $flow/reports.tcl
source $flow/checks.tcl
write_db $out/global_route.odb
write_guides $out/global_route.guide
