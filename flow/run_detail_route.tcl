set flow [file dirname [info script]]
set out $::env(STAGE_DIR)
source $flow/setup.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set reports $out/reports/route
file mkdir $reports
source $flow/detail_route.tcl
write_db $out/route.odb
write_def $out/$::env(DESIGN).def
write_verilog $out/$::env(DESIGN).v
write_sdc $out/$::env(DESIGN).sdc

# results
# the extraction reaches the timer only as a SPEF that is read back; it stops on a shorted layout, and
# the reports then fall back to the estimate from placement
set parasitics {apply {{} {
  if {[catch {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::out/$::env(DESIGN).spef
    read_spef $::out/$::env(DESIGN).spef
  } message]} {
    puts "reports: no extraction ($message), estimated from placement"
    estimate_parasitics -placement
  }
}}}
source $flow/reports.tcl
source $flow/checks.tcl
