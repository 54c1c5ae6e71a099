set flow [file dirname [info script]]
set out $::env(STAGE_DIR)
source $flow/setup.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $out/reports/route
file mkdir $reports
source $flow/detail_route.tcl
write_db $out/route.odb
write_def $out/$::env(DESIGN).def
write_verilog $out/$::env(DESIGN).v

# results
# the extraction stops on a shorted layout, and the reports then fall back to the estimate from placement;
# the constraints after the tree are read on these parasitics, since they choose the port budgets' register
set parasitics {apply {{} {
  if {[catch extract_corners message]} {
    puts "reports: no extraction ($message), estimated from placement"
    estimate_parasitics -placement
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}}}
source $flow/reports.tcl
source $flow/checks.tcl
write_sdc $out/$::env(DESIGN).sdc
