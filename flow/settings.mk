# floorplan
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export MAX_CLK_ROUTING_LAYER = met4
export TARGET_UTILIZATION = 44
export CORE_SITES = 6962
export CORE_ROWS = 736
export CORE_MARGIN = 10
export STRIP_NORTH = 150
export STRIP_SOUTH = 150
export NORTH_WEST = 140
export SOUTH_WEST = 100
export MACRO_GAP = 60
export MACRO_HALO_X = 32
export MACRO_HALO_Y = 10
export KEEPOUT_SIZE = 150
export RESERVED_TRACK_OFFSET = 0.46
export RESERVED_TRACK_PITCH = 4.6
export STRAP_WIDTH = 1.6
export STRAP_PITCH = 46

# placement
export PLACE_DENSITY = 0.60
export SCAN_CHAINS = 8
export SCAN_BAND = 40
export DONT_USE_CELLS = sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlrt* sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__sdlclkp_* sky130_fd_sc_hd__dlclkp_*

# clock tree
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 60
export HOLD_MARGIN = 0.05
