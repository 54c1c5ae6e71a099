check_run {clocked timed}
source flow/run_global_place.tcl
