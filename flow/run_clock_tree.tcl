set flow [file dirname [info script]]
set out $::env(STAGE_DIR)
source $flow/setup.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# clock tree
# built and balanced with the slow corner alone, whose arrivals set the limits
set_wire_rc -clock -layers {met3 met4}
source $flow/clock_trunk.tcl
source $flow/padding.tcl
detailed_placement
source $flow/clock_balance.tcl
detailed_placement
check_placement -verbose
write_db $out/clock_tree.odb
