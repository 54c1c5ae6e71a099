source $flow/padding.tcl

# global route
# each layer keeps back a share of its tracks for the detailed router; met4 already loses its reserved
# tracks and the straps to blockages, so it keeps back the least
foreach layer {met1 met2 met3 met4} {
  set_global_routing_layer_adjustment $layer $::env(ROUTE_ADJUST_[string toupper $layer])
}
file mkdir $reports
foreach hook [expr {[info exists ::env(ROUTE_HOOKS)] ? $::env(ROUTE_HOOKS) : {}}] {
  source $hook
}
global_route -congestion_report_file $reports/congestion.rpt -verbose

# constraints after the tree, read on the routes' parasitics as the port budgets need
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# repair on global routes
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0 -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_pin_swap
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt

# antennas
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin $::env(ANTENNA_MARGIN)
detailed_placement
check_placement -verbose
