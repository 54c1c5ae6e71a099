r19: release 1.1, the release's clock wires held through the ECO
=================================================================

Run r18 left release 1.1 unsigned on the project's clock report (skew of ``clk`` at ss 0.604 ns in func and
0.730 ns in shift against 0.6 ns) and rule audit (``clk_net_tap_0110`` on met2 in ten places), on a layout
whose sign-off with ``--release`` passed. This run finds that the skew came mostly from coupling to the
ECO's new wires beside the clock, not from the clock wires' length, and changes the ECO's detailed routes:
each puts the release's clock wires back where a clock net still has the release's pins, holds every clock
net that keeps its wire, and keeps new wires off the tracks beside the trunk of ``clk``; the last round moves
the wires beside the branch above the latest registers, and a clock buffer on the test input of the
configuration clock mux lifts the configuration registers, which were the earliest in shift mode.

On the resulting layout J the project's clock report reads a skew of 0.478 ns at ss in both modes in the
router's extraction (layout H: 0.561 and 0.655 ns) and the rule audit passes. In the working build the sign-off with ``--release`` passed 30 of its 31
checks and failed only frozen, on the configuration clock mux whose input the new buffer drives; with the
frozen table renewed, ``--only frozen`` passes 7 of 7. The project's clock report on that run's SPEF reads 0.505
ns at ss in func and in shift (limit 0.6 ns), and ``make handoff-eco1`` wrote and read back every view.
Release 1.1 is still not released: a clean checkout's ``make signoff`` of layout J was started and stopped
for time.

Where this run's figures come from
----------------------------------

* Trials: each ran the sixth repair round (``flow/run_eco1_round.tcl``, 8 threads, settings of commit
  ``d6f777b`` unless the row says otherwise) on run r18's fifth-round database of layout H. "Router" figures
  are the router's extraction of the round's result (slow corner, the kit's maximum RC rules). Clock
  arrivals and capacitances are from short scripts outside the repository on that extraction; skews are
  from ``scripts/clock_report.tcl`` with the round's SPEF, which on layout H read 0.561 and 0.655 ns where
  the clock report on the sign-off's SPEF read 0.604 and 0.730 ns.
* The release's figures in the same extraction come from the release's routed database (``build/pesaro_wcb/eco``).
* Layout I: the flow of commit ``922f9b5`` (``make eco1-gds`` at 8 threads in the working build); its
  rule audit failed on one clock trunk net that the sixth round's route had put on met2 (below).
* Layout J: the flow of commit ``9d02e49``, the same with the sixth round's clock layer passes; its stages
  up to the fifth round gave the same figures as layout I's.

The cause of the skew
---------------------

On layout H the latest registers were those of ``clk_tree_leaf_01101_13`` (``u_merge.w3_written``): 3.214 ns
at ss in the router's extraction, against 3.039 ns in the release. Every stage from ``clk_tree_rise`` down
was later, and the loads of the nets between them had grown by 7 to 17%. The ground capacitance of those
nets had grown by 2 to 4% (the clock wires' own length, 5 to 7% longer), but their coupling capacitance by
30 to 40%:

======================== ================== =================== ====================
Net                      release total pF   coupling, release   coupling, layout H
======================== ================== =================== ====================
``clk_net_tap_01101``    0.339              0.107               0.149
``clk_net_tap_0110``     0.211              0.087               0.121
``clk_net_tap_011``      0.046              0.023               0.035
``clk_net_leaf_01101_13`` 0.096             0.034               0.048
======================== ================== =================== ====================

Over all 1,784 clock nets of both layouts the coupling capacitance had grown by 0.666 pF and the ground
capacitance by 0.063 pF. The ECO's detailed routes (the patch stage's first call started from 12,489
violations) rip up and route again thousands of wires near the patch, and the new wires took free tracks
beside the clock. Holding the clock nets' length (run r18's fifth round, and a trial that held every clock net
of the release within 2% and 5 um in all rounds) could not undo that.

Trials on the sixth round
-------------------------

================ ====================================================================== ============ ==============
Trial            sixth round with                                                       leaf_01101_13 skew func/shift
================ ====================================================================== ============ ==============
H (r18)          the flow of ``d6f777b``                                                3.214 ns     0.561/0.655 ns
h6               clock nets held (special wires with the router's patches)              3.221 ns     --
k6               held, strips beside the trunk of ``clk`` on free tracks                 3.217 ns     --
r6               release wires put back, held, strips on free tracks                     3.204 ns     --
r6b              as r6, strips that move other wires beside ``clk_net_tap_011*``         3.157 ns     --
r6c              as r6b, and beside ``clk_net_rise`` to ``tap_01`` and the leaves of     3.082 ns     0.512/0.594 ns
                 ``tap_01100`` and ``tap_01101``
r6d              as r6c, and beside the tag CAM's clock gates and gated nets (138 nets)  --           router left 31+ violations
r6e              as r6c, and a clkbuf_2 on the test input of ``u_cfg_clock``             3.082 ns     0.512/0.512 ns
================ ====================================================================== ============ ==============

* The first hold form, without the router's patches (the rectangles that a wire's paths leave out), gave the
  router 505 minimum-area and spacing violations on the held wires; with them, none. Held metal shut in 13
  pins of new cells in the patch stage (the router stopped), so a clock net within 1 um of a pin on a net to
  route, of a cell that is new, moved or resized since the release, is left to the router.
* Strips that moved every wire beside the whole trunk of ``clk`` left the router at about 400 violations
  after its iterations (from 6,773). Strips off the manufacturing grid, or short end pieces, gave it 552
  markers on fixed shapes; on the grid, with segments under 5 um left without, and each strip indexed so that
  no two nets' strips meet, none.
* On r6c the latest registers were the tag CAM's gated ones (``clk_net_gated_51458_1``, 3.165 ns); the clock
  gates' output nets, near the patch's cells, keep the ECO's wires. In shift mode the configuration
  registers, clocked through the test input of ``u_cfg_clock``, were the earliest at 2.569 ns, against
  2.651 ns for the earliest other register (``u_rd_fill.in_data``) and 2.762 ns in func; so shift read
  0.08 ns more skew than func. A clkbuf_2 on that input (r6e) moves them to about 2.73 ns in shift only.

Layouts I and J
---------------

The flow of commit ``922f9b5`` (layout I) rebuilt the patch stage and the six rounds from the release's routed
database in 55 minutes at 8 threads. The patch stage's route held 1,736 clock nets, left 89 (12 of the trunk)
to the router near 4,315 pins on nets to route, and ended at 439 violations, cleared by one marker round (the
same counts as without the hold's changes to pin rooms). Each later route put 1,634 to 1,654 clock nets back on
the release's wires. The sixth round put the three patch leaves on ``clk_net_tap_01100``, gave the fourth a
copy of its driver, added ``eco1_clk_insert_1`` (clkbuf_2) between ``clk_net_delay_10`` and
``u_cfg_clock.u_cell/A1``, and routed with strips beside 26 nets that moved the wires beside them; its route
ended at 0 violations. Router figures after it: setup +0.096 ns at ss, hold +0.102 ns, no antenna; clock
insertion 3.128 ns at ``u_tag_cam.g_entry[7].entry_state[0]``, earliest 2.651 ns (``u_rd_fill.in_data[27]``),
skew 0.478 ns in func and in shift. ``make eco1-changes``: 1,574 cells added, 118 removed, 1,343 resized, 66
moved.

The rule audit failed on layout I: ``_000663_``, the output net of a tag CAM clock gate, on met2 and via2 in
five shapes at (1,273.4, 1,225) um, 1.5 um of jog away from its pins. The sixth round had left that net to the
router (its metal lay within 1 um of the pin of a new leaf buffer whose net it routed), and the route moved
it. The sixth round now routes again, twice at most, each trunk net with wire on met1 or met2 farther than
2.72 um from its pins (the audit's reach), with the trunk's layer range (commit ``32d9f09``). On layout J
(commit ``9d02e49``) its one pass took ``_000663_`` and ended at 0 violations; the rule audit passes
(``clock_layer 0``, ``padding 0``, ``reserved_met4 0``, ``met5 0``), and the router's figures are those of
layout I but setup (+0.091 ns) and one diode more (1,575 cells added).

Layout J in the sign-off
------------------------

``signoff run signoff/pesaro_wcb_eco1.toml --record --only design,size,placement,routing,power,slack,exceptions``
(out ``build/signoff/pesaro_wcb-eco1-r19-record``) renewed the ECO's rows of ``runs/signoff.csv`` (commit
``476ed52``). Then ``signoff run signoff/pesaro_wcb_eco1.toml -j 8 -v --release`` (out
``build/signoff/pesaro_wcb-eco1-r19``)::

    FAIL  frozen       6 of 7 items passed
            fail clock_tree: 1 changes: u_cfg_clock.u_cell (was sky130_fd_sc_hd__mux2_1 on clk_tree_delay_6.X
                 clk_tree_delay_10.X ..., is sky130_fd_sc_hd__mux2_1 on clk_tree_delay_6.X eco1_clk_insert_1.X ...)
    PASS  goals        9 of 9 items passed   (1,480 added, 118 removed, 564 resized, 66 moved, 9,427 nets routed again)
    PASS  record       25 of 25 items passed
    SIGNOFF FAIL pesaro_wcb-eco1 (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, levels, faults

``scripts/eco_changes.py`` now also lists the cells that a clock buffer of the ECO was put in front of
(``u_cfg_clock.u_cell``), and the renewed table with ``--only frozen`` (out ``build/signoff/eco1-frozen-r19``):
passes 7 of 7. That is not one run of the whole sign-off.

Other figures of that run: setup +0.282 ns (func, ss; worst path ``u_evict.try_line[5]`` to the clock gate
of tag CAM entry 10, as in runs r13 and r18), hold +0.098 ns (func, ff) and +0.143 ns (shift, ff), clock pin
slew 143.4 ps at the typical corner, no pin over the slew limit, routing 0 violations, DRC (236 rules) and
LVS clean, antennas pass, power 194.7 mW, IR drop 0.488% (8.8 mV), coverage 99.8% and 99.3%, mutants 28 of
30 and 20 of 20 in control logic, gatesim 24 of 24.

Project checks on layout J: scan shift through the 8 chains (1,743, 1,744, 1,743, 1,797, 1,745, 1,743,
1,744, 1,744 flops, 14,003 in all) passes, the four-state check passes, the floorplan and scan target check
passes 7 of 7, the rule audit is clean, and the clock report on the sign-off's SPEF reads 0.505 ns at ss in func and in shift, 0.26 ns at ff, insertion 3.179 ns: PASS.
``make handoff-eco1`` (which now builds every view again, since it had kept the views of layout H) wrote the
GDS, abstract LEF, both netlists, Liberty and SPEF at ss and ff, SDC of both modes, pin table, rule audit and
clock report (skew 0.505 ns at ss on the hand-off SPEF), and read them back (46 arcs, none without a figure).

CI (``.ci/run`` on a clean clone of ``476ed52``, empty HOME) passed 8 of 8 steps in 22 minutes.

Before and after
----------------

================================ ========================= ====================== ======================
Figure                           run r13 (release 1.0)     run r18, layout H      run r19, layout J
================================ ========================= ====================== ======================
Setup, func, ss                  +0.389 ns                 +0.261 ns              +0.282 ns
Hold, func, ff                   +0.079 ns                 +0.097 ns              +0.098 ns
Hold, shift, ff                  +0.075 ns                 +0.130 ns              +0.143 ns
Clock insertion, skew at ss      3.14 ns; 0.47 (func),     3.291 ns; 0.604,       3.179 ns; 0.505 ns in
                                 0.58 ns (shift)           0.730 ns               both modes
Clock pin slew, typical corner   132 ps                    148.2 ps               143.4 ps
Cells added, removed, resized,   none                      1,499, 118, 557, 72;   1,480, 118, 564, 66;
moved; nets routed again                                   8,815                  9,427
Power at the workload            194.1 mW                  194.69 mW              194.7 mW
Static IR drop                   0.49% (8.8 mV)            0.488% (8.8 mV)        0.488% (8.8 mV)
Rule audit                       clean                     clock_layer 10         clean
================================ ========================= ====================== ======================

What this leaves open
---------------------

* Release 1.1 is not released. Every check passes on layout J, but the sign-off's frozen check passed only in
  a run of its own after its table was renewed, and no clean checkout's ``make signoff`` has run on layout J:
  one of commit ``476ed52`` rebuilt release 1.0 from the router's cache and was stopped in the patch stage,
  whose route the cache did not serve, to leave time for the working build's sign-off. Next: ``make signoff``
  from a clean checkout of the commit that holds the renewed frozen table, then ``make handoff-eco1`` there.
* The skew margin (0.095 ns) rests on the sixth round's strips, named by pattern, and on a clock buffer that
  changes the clock tree (listed under the frozen table's exceptions). A clock net left to the router near a
  pin that a route must reach can still move; the sixth round takes those that end on met1 or met2 away from
  their pins, and the patch stage's and earlier rounds' are not checked until the sixth.
* A clean checkout's run through the ECO did not come from the router's cache here, although the working
  build had run the same stages: what the cache keys on was not found out.

The picture ``doc/images/pesaro_wcb_eco1_r19_routed.png`` shows layout J, drawn by
``scripts/layout_image.tcl`` from its final DEF.
