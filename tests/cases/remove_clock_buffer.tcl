# removes the first leaf buffer of the clock tree from a copy of the DEF, so that its registers lose
# their clock
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(VIEWS_DIR)/*.lef] { read_lef $lef }
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]
set leaf [$block findInst clk_tree_leaf_00000_1]
if {$leaf eq "NULL"} { error "no leaf buffer clk_tree_leaf_00000_1" }
puts "removing [$leaf getName], which drives [llength [[[$leaf findITerm X] getNet] getITerms]] pins"
odb::dbInst_destroy $leaf
write_def $::env(BAD_DEF)
