# parasitics of the routed block at one corner, extracted from the final DEF with the kit's rules for that
# corner and the via resistances that the sign-off sets
set platform $::env(FLOW_HOME)/platforms/sky130hd
set views $::env(VIEWS_DIR)

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach view [lsort [glob $views/*.lef]] {
  read_lef $view
}
read_def $::env(HANDOFF_DEF)

foreach {layer ohms} $::env(HANDOFF_CUT_OHMS) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
