# functional ECO of release 1.0 (fair close tracking)
export ECO_RELEASE_DB = build/pesaro_wcb/eco/eco.odb
# shift hold at ff had 0.075 ns at sign-off in the release, on input ports; the shift repair keeps the
# functional margin there too
export ECO_SHIFT_HOLD_MARGIN = 0.1
# leaves hold up to 20 registers, and the release's worst clock pin slew was 132 ps against 150 at the
# typical corner; more new sinks than this on one leaf are spread to the next nearest
# at two, a leaf of run r15 reached 151.5 ps at the typical corner (layout A); at one, 43 of 46 new
# registers found no free leaf within reach and lay up to 267 um from their logic (layout E, -0.835 ns at ss)
# at two and three, the registers still lay 100 to 180 um away, since the full leaves near their logic were
# used up, while leaves beside them held one to nine sinks; a leaf now takes new registers up to
# ECO_LEAF_ADDS and up to ECO_LEAF_SINKS sinks in all, the release's largest leaf
export ECO_LEAF_ADDS = 10
export ECO_LEAF_SINKS = 20
# a new register looks for its leaf among the registers this far (um) beyond the nearest one on its clock,
# and passes over leaves that clock a register under this setup slack at the start (ns, slow corner)
export ECO_LEAF_REACH = 100
export ECO_LEAF_SLACK = 0.7
# the patch stage's setup repair aims this far above zero on global routes (ns)
export ECO_SETUP_MARGIN = 0.3
# old nets within this setup slack (ns, slow corner) give their new loads to a buffer beside their driver
export ECO_ISOLATE_SLACK = 1.0
export ECO_ISOLATE_CELL = sky130_fd_sc_hd__buf_2
# density of the spread of the new cells; at 0.6 they crowded the channel beside the tag CAM, where 440
# violations were left after 40 rounds of detailed routing, and at 0.45 with a site of padding fewer
export ECO_PLACE_DENSITY = 0.45
export ECO_PLACE_PAD = 1
# the first detailed route leaves a few hundred violations in the crowded channel; each marker round then
# routes the nets that the markers name again, which closed 143 violations in three rounds
export ECO_ROUTE_CALLS = 1
export ECO_MARKER_ROUNDS = 6
# a round that does not lower the count can widen the next by the nets with a pin this near a marker
# (um); at 3 um the rounds of run r15 took 560 and 3,601 nets and went from 95 to 2,293 and 3,862
# violations, while the marker nets alone went from 95 to 22 and 0
export ECO_MARKER_HALO = 0
# the repair rounds aim this far above zero in their extraction, which takes the kit's maximum RC rules at
# the slow corner as the sign-off does (ns)
export ECO1_SETUP_MARGIN = 0.05
# new registers get clock leaves of their own, of at most this many sinks each, beside the release's
# leaves (0: they join the release's leaves by the rules above). At 16 the 54 new registers of run r17 took
# four leaves, and the detailed route around the close attempt's logic (x 1,240 to 1,300 um, y 1,110 to 1,240 um) stopped after ten rounds with
# 8,131 violations; at 18, three leaves, as the 46 registers of run r16 took, it left 392 and a marker round
# none. The release's leaves hold up to 20 sinks
export ECO_NEW_LEAF_SINKS = 18
# the third repair round: a new register this far (um) from its leaf buffer gets a leaf of its own, and the
# slew repair aims this many percent under the limit. At 20 the third round of run r17 changed 454 cells and
# routed 827 nets again through the crowded corner near the close attempt's logic, and 17 pins ended over the
# slew limit at ss on nets that went round it; at 0 it changed 12 cells and routed 31 nets again (run r18)
ECO1_THIRD_LEAF_REACH = 100
ECO1_THIRD_SLEW_MARGIN = 0
# the fourth round repairs nothing: it routes again each net with a pin over the slew limit whose wire is longer
# than ECO1_DETOUR_RATIO times the half perimeter of its pins plus ECO1_DETOUR_ALLOWANCE um, within that length.
# At a ratio of 1.5 the fourth round of run r18 left a release clock net of the tag CAM (_000672_, 587 um
# across) 667 um long and 0.026 ns over the limit, which the detailed route had lengthened; at 1.0 it took that
# net and two like it too, and left no pin over the limit in the router's extraction
ECO1_FOURTH_DETOUR_RATIO = 1.0
ECO1_FOURTH_DETOUR_ALLOWANCE = 50
# the fifth round routes again, within the release's length plus this many percent and um, each clock net of
# the release that the rounds' detailed routes lengthened beyond that (run r18: nine nets, among them the tap net
# clk_net_tap_0110, 1,445 um against 1,018 um in the release)
ECO1_FIFTH_CLOCK_GROWTH = 5
ECO1_FIFTH_CLOCK_ALLOWANCE = 10
# the sixth round takes the patch's clock leaf buffers off the release's nets: the three on the tap net
# clk_net_tap_01101, which also drives 14 leaves of the release, move to the net of its sibling tap
# clk_tree_tap_01100, and the one on clk_net_delay_175 gets a copy of that net's driver. In run r18, with the
# three leaves on the tap net, the tap's leaves reached 3.30 ns at ss in the router's extraction, against
# 3.12 ns in the release; given a driver of their own from the tap's input net (a clkinv_16, 8 or 4), they
# slowed that net and the leaves still reached 3.24 to 3.31 ns; moved to the sibling, 3.23 ns
ECO1_SIXTH_LEAF_MOVES = clk_net_tap_01101 clk_net_tap_01100
ECO1_SIXTH_LEAF_DRIVER_CELLS =
# clock wires in every detailed route of the ECO (flow/eco1_clock_hold.tcl): each clock net with the release's
# pins is put back on the release's wires unless they would come within ECO1_CLOCK_HOLD_ROOM um of a pin of a
# cell that is new, moved or resized since the release; then every clock net that keeps its wire is held for the
# route. Beside the trunk of clk, strips out to the next track on met3 and met4 keep the route's new wires off
# the free tracks (segments of ECO1_CLOCK_KEEPOUT_MIN um or more, pieces of ECO1_CLOCK_KEEPOUT_PIECE um)
export ECO1_CLOCK_HOLD_ROOM = 1
# reach of the pin access for clock trunk nets on met1 and met2, as the rule audit takes it (AUDIT_PIN_ACCESS);
# the sixth round routes again, up to ECO1_SIXTH_CLOCK_LAYER_PASSES times, a trunk net with such wire farther from
# its pins (layout I of run r19: _000663_, moved onto met2 by that round's route)
export ECO1_CLOCK_PIN_ACCESS = 2.72
ECO1_SIXTH_CLOCK_LAYER_PASSES = 2
export ECO1_CLOCK_KEEPOUT = 1
export ECO1_CLOCK_KEEPOUT_MIN = 5
export ECO1_CLOCK_KEEPOUT_PIECE = 10
# in the sixth round, the strips beside these clock nets move the wires already there as well: the branch above
# the latest registers at ss, from clk_net_rise to the leaves of clk_tree_tap_01101 and of its sibling, which takes
# the patch's leaves. On the fifth round's layout of run r18, where clk_tree_leaf_01101_13 reached 3.214 ns at ss in
# the router's extraction (3.039 ns in the release), the sixth round with the release's clock wires put back and held
# brought it to 3.204 ns, strips beside clk_net_tap_011 to clk_net_tap_01101 to 3.157 ns, and with the trunk above
# them and the leaves below to 3.082 ns; the tag CAM's gated registers were then the latest, at 3.165 ns. Strips
# beside the tag CAM's clock gates and gated nets as well (138 nets) left the router at 31 to 150 violations after
# its iterations
ECO1_SIXTH_CLOCK_SPACING_NETS = clk_net_rise clk_net_centre clk_net_tap_0 clk_net_tap_01 clk_net_tap_011* clk_net_leaf_0110*
# the sixth round also puts a clock buffer on the test input of the configuration clock mux, so that in shift
# mode the configuration registers are no longer the earliest registers of clk (flow/eco1_round.tcl)
ECO1_SIXTH_CLOCK_INSERTS = u_cfg_clock.u_cell/A1 sky130_fd_sc_hd__clkbuf_2
