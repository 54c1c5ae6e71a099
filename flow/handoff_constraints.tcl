# port budgets follow the clock tree, so the tree counts as built before setup reads the constraints
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
set_propagated_clock [all_clocks]

write_sdc $::env(HANDOFF_SDC)

if {[info exists ::env(HANDOFF_NETLIST)] && $::env(HANDOFF_NETLIST) ne ""} {
  write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST)
}
