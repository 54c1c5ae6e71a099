r17: release 1.1, the patch reads the release's compares, and a third repair round
===================================================================================

Run r16 left release 1.1 unsigned: every ECO layout missed setup at ss by 0.3 to 0.6 ns, because the
patch's synthesized logic built the close attempt's address compares again, 42 stages deep, ahead of the
new tracking's registers. This run changes the patch so that the release's compares can serve it, changes
the cone script so that it finds them, and lays the ECO out again. Setup and hold now pass in the
sign-off, and so do the frozen, clocks, routing and antenna checks of the last layout; its electrical check
fails on the slew of release nets that the ECO routed again through a crowded corner. Release 1.1 is still
not signed off.

Where this run's figures come from
----------------------------------

Every layout starts from the routed database of release 1.0 as ``make signoff`` rebuilt it (its final DEF
is byte for byte the one of runs r15 and r16, and a clean clone of ``f0bb899`` rebuilt it byte for byte
again). Each ran ``make eco1-gds`` at 8 threads in a clone of the commit named, with the patched tree,
synthesis and proved cones of the same commit. None of them is a clean-checkout ``make signoff``. The
figures marked "router" are the router's extraction after a repair round (slow corner with the kit's
maximum RC rules, as the sign-off does); the figures marked "sign-off" come from ``signoff run
signoff/pesaro_wcb_eco1.toml --only ...`` with the frozen table that ``make eco1-changes`` wrote for that
layout.

The patch
---------

The patched RTL of run r16 loaded the tracking's count, entry and line (``wait_count``, ``wait_entry``,
``read_hold_xline``) and every waiting bit from ``read_refused`` in the attempt's own cycle. The release
has a net of ``~wait_valid & read_refused`` (the a21o that selects the held value of ``wait_entry``), but
none of ``read_refused`` alone, so the cones copied the compares for all of them. The patch of this run
(commit ``72f0ba6``; review row FR-9):

* loads the count, entry and line as release 1.0 does, at every attempt refused only by reads while
  nothing is tracked. They are read only while an entry is tracked (``read_hold``, ``wait_ends``, the
  pointer), and a tracking starts in a cycle that loads them, so they hold the tracked entry's values
  throughout. Their cones are now those of the release and are not touched;
* passes an attempt's outcome to its waiting bit one cycle later, through three new registers
  (``outcome_valid``, ``outcome_refused``, ``outcome_entry``, eight flops). Two attempts are never in
  consecutive cycles, since a pick waits until neither a fetch nor an attempt is in flight, so every attempt
  reads the waiting bits as it would have read them had they been written in the attempt's cycle. The RTL
  asserts the spacing (``attempt_spacing``);
* keeps ``close_refused = ~wait_valid & read_refused`` as a net of its own, so that the tracking's start
  can take the release's net.

``signoff run signoff/pesaro_wcb_eco1.toml --only lock,design,bench`` passed on the changed patch with the
close figures of the patch before it (close_flicker 160, 213, 169, 166, 172 and 172 cycles; region reads
118; flush 248), and ``--only lock,design,bench,mutants,coverage`` passed on commit ``843f830`` (survivors
25 and 28, as before).

The cones
---------

``close_refused`` is 1 so seldom under random values that the cone script never took it by its values.
``eco/eco1_take.txt`` now names the layout's pin that stands for it (``_095921_/X``, inverted); the
script checks it on random values and the equivalence checker proves it with every other net taken. A
take list with the inversion left out, an unknown cell or an unknown net stops the script with its own
message (``tests/cases/eco_cones_bad.sh``, all three seen to stop).

With that alone the cones still copied 1,170 gates: the compares that ``outcome_refused`` needs, such as
``read_overtakes`` and the pin check behind ``acquire_pinned``, compare 20- and 23-bit buses, which random
values at one half, three quarters and one quarter almost never make equal. Commit ``9db70aa`` adds two
blocks of values with ones at fifteen sixteenths and one sixteenth, in which such buses are often equal,
and takes a net whose values there hold at least 32 ones and 32 zeros. The cones then copied 560 gates and
took 162 nets from the layout, all proved equal by the equivalence checker in one round (873 nets and
eight rounds before). Synthesis of the patched RTL reads -2.847 ns on its own estimate (run r16: -3.383 ns,
release -2.644 ns).

Layouts
-------

============ ============ ===============================================================================
Layout       Commit       What happened
============ ============ ===============================================================================
G1           ``843f830``  1,170 copied gates, leaves of up to 16 new registers (four leaves). The patch
                          stage's repair inserted 358 buffers; the detailed route stopped after 16
                          iterations with 4,596 violations around the close attempt's logic (x 1,240 to
                          1,300 um, y 1,110 to 1,240 um), and three marker rounds went to 6,105. The
                          shift stage then stopped on the router's extraction (RCX-0577)
G2a, G2b     G1, edited   the patch stage's setup margin at 0.1 ns (G2a) and leaves of 18 (G2b): 4,139 and
                          8,130 violations after the detailed route; both stopped by hand
G3           ``9db70aa``  560 copied gates, leaves of up to 16 (6, 16, 16 and 16 registers): +0.820 ns on
                          global routes; the detailed route stopped after ten iterations with 8,131
                          violations, and six marker rounds left 4,403; stopped
G4           ``1a06d16``  leaves of up to 18, three leaves of 18: +0.725 ns on global routes; the detailed
                          route left 392 violations after about 50 iterations and one marker round none
G5           G4, edited   the patch stage giving an outlying register a leaf of its own (17, 18, 18 and 1):
                          the detailed route stopped after three iterations with 18,298 violations;
                          stopped, and the rule not kept in the patch stage
G4/3         ``192d3a6``  layout G4 with the third repair round of this commit
============ ============ ===============================================================================

The detailed route of the patch stage is what decides a layout here, and it is unsteady: the global router
reads the corner around (1,283, 1,159) um at 171 to 203% of its tracks in every layout of this run and of
run r16, and the detailed router either closes it in 40 or more iterations (F3 of run r16, G4) or stops
after 3 to 16 because the count falls too slowly. Fewer copied gates did not make it steadier (G3).

Layout G4 in the repair rounds and the sign-off
-----------------------------------------------

Hold in shift after the shift stage +0.147 ns. The first repair round went from -0.104 to +0.058 ns
(router) and from 162 to 42 slew misses (the router's count holds the macro pins' own 0.04 ns limit, which
the sign-off replaces by the SDC's); the second went to -0.201 ns and 26 slew misses. ``signoff run ...
--only frozen,clocks,slack,goals,electrical`` on G4 after two rounds::

    PASS  frozen       7 of 7 items passed
    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 6 pins over; worst load_slew35645/A 0.9317 ns (at most 0.75)
    FAIL  slack        45 of 46 items passed
            fail pending/*: nothing fails under the pending row pesaro_wcb-eco1:slack: remove the row
    FAIL  clocks       11 of 13 items passed
            fail slew/func/tt_025C_1v80: 154.1 ps (at most 150), u_evict.outcome_refused$_DFF_PP0_/CLK
    figures: setup_slack_ns=0.11469 hold_slack_ns=0.096543

Setup at ss passed by 0.115 ns, the first pass of any ECO layout: the router's maximum-rule extraction read
-0.201 ns, 0.32 ns under the sign-off, as in run r16. The clock pin slew came from
``u_evict.outcome_refused``, which the patch placed beside the logic that feeds it, 236 um from the other
registers of its leaf. The slew misses sat on buffers that the second round had added.

The third repair round (commit ``eb8f1ff``, make target ``eco3``) moves a new register that lies more than
100 um from its leaf buffer to a new leaf buffer of its own, driven from the net that drives the nearest
release leaf buffer on ``clk`` (``eco1_clk_leaf_4`` beside ``clk_tree_leaf_01110_6``, 65.9 um away), and
repairs slew 20% under the limit. On G4 it went to +0.050 ns (router), with its route closed and the 52
antenna nets that its route left repaired in one antenna round. The sign-off of layout G4/3 (``--only
frozen,clocks,slack,goals,electrical,routing,antenna``)::

    PASS  antenna      1 of 1 items passed
    PASS  frozen       7 of 7 items passed
    FAIL  electrical   15 of 19 items passed
            fail slew/func/ss_100C_1v60: 17 pins over; worst load_slew35814/A 1.397 ns (at most 0.75)
            fail slew/func/tt_025C_1v80: 1 pins over; worst load_slew35814/A 0.8536 ns (at most 0.75)
    FAIL  slack        45 of 46 items passed
            fail pending/*: nothing fails under the pending row pesaro_wcb-eco1:slack: remove the row
    PASS  routing      6 of 6 items passed
    PASS  clocks       13 of 13 items passed
    figures: setup_slack_ns=0.1717 hold_slack_ns=0.096543

Setup +0.172 ns at ss and +3.657 ns at tt, hold +0.097 ns in func at ff and +0.100 ns in shift at ff, clock
pin slew 147.3 ps, router markers 0. Frozen figures: 1,712 cells added, 118 removed, 705 resized, 104 moved,
9,752 nets routed again, within the goals of 3,600, 250, 4,500 and 400 and 20,000 (the goals check itself
ends in an error under ``--only``, since the bench and die figures of the locked limits are not measured).

The slew misses
---------------

The worst pin, ``load_slew35814/A``, is driven by ``load_slew35813`` (``buf_4``) 171 um to its west, two
of a chain of buffers that the repair rounds put on a release net that crosses the crowded corner. Its
routed wire runs from x 862 to 1,392 um and up to y 1,464 um, so the global router's detour around the
crowded gcells, not the buffers, makes the slew: each round's slew repair judges a new net by its
estimate, and the route that follows it goes round the corner. The others are on release nets routed
again for the same reason (``rebuffer6346`` into ``rebuffer6342``, 1.06 ns).

A fourth round with the third round's settings, run by hand on G4/3 outside the flow, repaired 77 cells
and routed 137 nets again; its antenna rounds went from 13 to 2 and 3 nets, and the router's extraction of
its database then stopped on 59 faults of the layout (RCX-0577), so the flow keeps three rounds.

What this leaves open
---------------------

* Release 1.1 is not signed off: ``signoff/pending`` keeps a row for the electrical check (17 pins over
  the slew limit at ss on layout G4/3) and the record row. Setup passes, so the slack row is removed.
* The cause left is the crowding of the corner around (1,283, 1,159) um in the patch stage's routing, which
  makes the detailed route unsteady and sends rerouted nets round it. Room there (a lower placement density
  of the release's cells is not open to an ECO; new cells placed away from it, or nets of the patch kept
  off it) is the next thing to try.
* No clean-checkout ``make signoff``, no full sign-off, no record and no hand-off views of 1.1; the project's
  own checks were not run on an ECO layout of this run.

The picture ``doc/images/pesaro_wcb_eco1_r17_routed.png`` shows layout G4/3, drawn by
``scripts/layout_image.tcl`` from its final DEF.
