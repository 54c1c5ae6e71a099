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
export ROW_MIN_LENGTH = 14
export KEEPOUT_SIZE = 150
export RESERVED_TRACK_OFFSET = 0.46
export RESERVED_TRACK_PITCH = 4.6
export STRAP_WIDTH = 1.6
export STRAP_PITCH = 46

# placement
export SLEW_MARGIN = 20
export PLACE_DENSITY = 0.60
export SCAN_CHAINS = 8
export SCAN_BAND = 40
export MACRO_INPUT_BUFFER = sky130_fd_sc_hd__buf_4
export DONT_USE_CELLS = sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlrt* sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__sdlclkp_* sky130_fd_sc_hd__dlclkp_*

# clock tree
export CLOCK_TRUNK_CELL = sky130_fd_sc_hd__clkinv_16
export CLOCK_TRUNK_LEVELS = 5
export CLOCK_TRUNK_BUFFERED = 4 3 2 1 0
export CLOCK_TRUNK_AT_SPLIT = 1
# at 1.1 times an even share, the full taps of the crowded south middle sent sinks to a tap whose leaves
# then lay 1,100 um apart, and the latest tap leaf came 0.34 ns later than at 1.3 (run r20)
export CLOCK_TAP_LOAD = 1.3
export CLOCK_TAP_ROUNDS = 3
export CLOCK_TAP_SLEW = 0.4
export CLOCK_TAP_PARTS = 4
export CLOCK_LEAF_CELL = sky130_fd_sc_hd__clkbuf_16
export CLOCK_LEAF_SIZE = 20
# a gated leaf of 18 registers over 331 x 49 um reached 150.6 ps of clock slew at the typical corner (run r12)
export CLOCK_LEAF_SPAN = 300
export CLOCK_GATE_CELL = sky130_fd_sc_hd__sdlclkp_4
export CLOCK_GATE_GROUP = 8
export CLOCK_MUX = u_cfg_clock.u_cell
export CLOCK_DELAY_CELL = sky130_fd_sc_hd__clkbuf_2
export CLOCK_DELAY_STEP = 0.25
# on run r11 the global-route estimate put single hold ends up to 45 ps above the sign-off's extraction at
# ff, although the worst end only 18 ps, so 0.1 ns leaves every end at least 55 ps at sign-off
export HOLD_MARGIN = 0.1

# routing
export ROUTE_ADJUST_MET1 = 0.1
export ROUTE_ADJUST_MET2 = 0.05
export ROUTE_ADJUST_MET3 = 0
export ROUTE_ADJUST_MET4 = 0
export ANTENNA_MARGIN = 30
export ANTENNA_ROUNDS = 3
export ROUTE_ITERATIONS = 64
# the ECO stage judges and repairs slew against this limit in place of the constraints' 0.75 ns, because
# the router's extraction read 0.684 ns at a pin where the sign-off read 0.7505 ns (run r12)
export ECO_MAX_SLEW = 0.675
# via resistances for extraction, in ohms per cut, as the sign-off sets them
export CUT_OHMS = mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38
export FILL_CELLS = sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1

# sign-off
# the chip's met5 straps of each net are taken to run east to west at this pitch, in um, for the IR drop;
# 200 um is a pitch that a chip's upper grid can be held to, where 50 um asked for more than chips draw
export CHIP_STRAP_PITCH = 200
