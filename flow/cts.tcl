# constraints after the tree
# port budgets count from the register nearest the mean clock arrival, which is chosen when the constraints
# are read, so the parasitics come first; on a tree without wires the choice moved input hold by 30 to 50 ps
source $flow/padding.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# repair
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin 0 -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_pin_swap
detailed_placement
