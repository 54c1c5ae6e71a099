check_run power_grid
source flow/run_floorplan.tcl
