set flow [file dirname [info script]]
set out $::env(STAGE_DIR)
source $flow/setup.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
source $flow/place.tcl

# results
set reports $out/reports/global
source $flow/reports.tcl
set grid_check -floorplanning
source $flow/checks.tcl

# constraints
# every endpoint is timed and every register is clocked, else the run stops
check_setup -verbose > $reports/check_setup.rpt
set findings [string trim [read [set channel [open $reports/check_setup.rpt]]]]
close $channel
if {$findings ne ""} {
  error "check_setup found gaps in the constraints:\n$findings"
}

write_db $out/global.odb
write_def $out/global.def
write_verilog $out/global.v
