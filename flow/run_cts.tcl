set flow [file dirname [info script]]
set out $::env(STAGE_DIR)
source $flow/setup.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source $flow/cts.tcl

# results
set reports $out/reports
source $flow/reports.tcl
foreach corner $::env(CORNERS) {
  report_checks -corner $corner -path_delay min_max -format end -group_path_count 1 > $reports/worst_$corner.rpt
}
report_clock_skew > $reports/clock_skew.rpt
report_clock_latency > $reports/clock_latency.rpt
source $flow/checks.tcl
check_placement -verbose
write_db $out/cts.odb
write_def $out/cts.def
write_verilog $out/cts.v
