# the ECO stage of release 1.1: run_eco.tcl of the release with every register held in its repair, and
# with the repair round of flow/eco1_round.tcl in place of the release's flow/eco.tcl
set flow [file dirname [info script]]
set out $::env(STAGE_DIR)
source $flow/setup.tcl
set block [ord::get_db_block]
source $flow/eco1_clock_hold.tcl
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $out/reports/eco
file mkdir $reports
# release 1.1: the release's ECO stage with every register held as well. Its setup repair, on a miss under
# 4% of the period, changed a register on a clock leaf of the ECO's layout (run r15), which the stage's own
# check of the clock nets refuses; a register held here keeps its size and place
set held_registers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [$inst isDoNotTouch]} continue
  if {[$inst findITerm Q] eq "NULL" && [$inst findITerm GCLK] eq "NULL"} continue
  $inst setDoNotTouch 1
  lappend held_registers $inst
}
puts "eco: [llength $held_registers] registers and clock gates held"
source $flow/eco1_round.tcl
foreach inst $held_registers {
  $inst setDoNotTouch 0
}
write_db $out/eco.odb
write_def $out/$::env(DESIGN).def
write_verilog $out/$::env(DESIGN).v
write_sdc $out/$::env(DESIGN).sdc

# results
# the edited layout is measured in the router's extraction, since the sign-off's SPEF no longer fits it.
# The figures from the sign-off's SPEF before the edits are in the log above.
set reference [expr {[dict size $extracted] > 0 ? $extracted : $before}]
if {$left} {
  if {[catch extract_corners message]} {
    error "eco: $out/eco.odb is written, but the router's extraction of it failed ($message), so the edits are not measured"
  }
  set after [eco_figures]
} elseif {[dict size $extracted] == 0} {
  error "eco: $out/eco.odb is written, but the router's extraction of it failed, so no SPEF is written"
} else {
  set after $reference
}
if {[dict size $extracted] == 0} {
  puts "eco: the figures before the edits are from the sign-off's SPEF, those after from the router's extraction"
}
set values {}
foreach key {setup setup_ends hold hold_ends slew capacitance fanout antennas} {
  lappend values [dict get $reference $key] [dict get $after $key]
}
puts [format "eco: setup %.3f -> %.3f ns (%d -> %d failing ends), hold %.3f -> %.3f ns (%d -> %d failing ends),\
slew violations %d -> %d, capacitance violations %d -> %d, fanout violations %d -> %d, antennas %d -> %d,\
instances added %d, resized %d, removed %d" {*}$values [llength $added] [llength $resized] [llength $removed]]
set parasitics {}
source $flow/reports.tcl
source $flow/checks.tcl

# shift mode
# the scan shift constraints replace the functional ones, so this report comes after every output. The router
# takes the late arrival at the port budgets' register for output hold, where the sign-off takes the early
# one, so the cfg_* outputs show about 110 ps less hold here than at sign-off.
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/hold_shift.rpt
puts [format "eco: hold in shift mode %.3f ns (%d ends)" [worst_slack -min] [sta::endpoint_violation_count min]]
