r16: release 1.1, the ECO timed as the sign-off extracts it, and new registers on leaves of their own
======================================================================================================

Run r15 left release 1.1 unsigned: layout A missed setup at ss by 0.160 ns, and the flow of its last
commit (layout E) stopped in the second repair round on the release stage's clock-net check. This run
finds why the ECO's repair rounds read setup better than the sign-off, why that check stopped, and
tries two ways of placing the new registers. Release 1.1 is still not signed off: every layout of this
run misses setup at ss by 0.47 to 0.90 ns in the sign-off's extraction, and the cause is the depth of the
patch's synthesized logic, not the placement.

Where this run's figures come from
----------------------------------

Every layout starts from the routed database of release 1.0 of run r15 (rebuilt by ``make signoff``
from a clean clone of ``59b22aa``; its routed DEF is byte for byte the release's), copied with the ECO's
patched tree, synthesis and proved cones of run r15 into a clone of the commit named below, where ``make
eco1-gds`` ran from the patch stage on. None of them is a clean-checkout ``make signoff`` of one commit.
The figures marked "router" are the router's extraction after each repair round (flow/eco1_round.tcl),
which since this run uses the kit's maximum RC rules at the slow corner, as the sign-off does.

======== ============ =================================================================================
Layout   Commit       What happened
======== ============ =================================================================================
E        ``f96ba44``  run r15's layout E (one new register a leaf), read again with the maximum RC rules
F1       ``e1ed758``  two new registers a leaf (as layout A), leaves of registers under 0.7 ns passed
                      over, repair rounds of flow/eco1_round.tcl
F2       ``949707e``  up to ten new registers a leaf, at most 20 sinks: stopped after the leaf choice
F3       ``b6bf15e``  the new registers at their logic on three clock leaves of their own
======== ============ =================================================================================

The router read setup better than the sign-off
----------------------------------------------

The release's flow extracts the slow corner with the platform's pattern rules and the fast corner with
the kit's minimum rules; the sign-off extracts the slow corner with the kit's maximum rules
(``rules.openrcx.sky130A.max.calibre``, with the same via resistances). On layout E the release's ECO
stage read -0.512 ns after the shift stage; the same database read with the maximum rules gives -0.835 ns
(117 ends). On layout A of run r15 the router's last figure was -0.035 ns and the sign-off's -0.160 ns.
The ECO's repair rounds of release 1.1 are therefore a file of their own, ``flow/eco1_round.tcl``, made
from the release's ``flow/eco.tcl`` (which release 1.0 keeps unchanged): the slow corner is extracted
with the maximum rules, the repair aims 0.05 ns above zero, and its options come from the make settings.

The clock-net check that stopped layout E
-----------------------------------------

The second repair round of layout E stopped because a register on ``clk_net_leaf_10010_10`` had
changed. With the check turned into a listing in a copy of the round, the changed cell was
``u_ecc_cache.read_pins[65]``: its master was the same and it stood one site (0.46 um) to the right.
The register was held (do-not-touch) and locked for the legalizer, so the move came from the setup
repair itself, which moves cells along late paths unless told not to. The rounds now run the repair
without cell moves, without placing again and without its last gasp (which may change the clock tree),
and without pin swaps, copied gates or buffer removal; the patch and shift stages already did so. No
round of this run stopped on the check.

The repair's price
------------------

The setup repair of layout E's second round ended with "room was not short: further steps gained less
than they cost", two thirds of the core free. The rounds now give it a higher price of area for slack.
On layout E's shift-stage database with the maximum rules, one round went from -0.835 ns to -0.665 ns by
its own estimate and ended at -0.726 ns after its last step; it resized 168 cells and added one buffer.

Placing the new registers
-------------------------

Layout F1 takes two new registers a leaf, as layout A did, but passes over the 15 leaves whose
registers were under 0.7 ns at the start. Its registers still lay 105 to 180 um beyond the nearest
register of their logic, since the leaves near the patch's logic hold 18 to 20 sinks or clock critical
registers. Its patch stage ended at +0.526 ns on global routes; the first detailed route left 121
violations, a marker round 1,298 and the next 0. In the router's extraction with the maximum rules, the
two repair rounds went -0.929, -0.629 and -0.467 ns (106 ends); 26 pins over the ECO's slew limit of
0.675 ns remained. Its worst ends are all in the patch's logic: ``u_evict.wait_valid``, ``wait_count``
and ``waiting``.

Layout F2 let a leaf take up to ten new registers while it held under 20 sinks. Leaves of one to nine
sinks beside the logic took them, but these lay 120 to 290 um beyond the nearest register, so the
run was stopped after the leaf choice.

Layout F3 leaves the new registers at their logic and gives them clock leaves of their own: the 46
registers are split by place into three groups of 15, 15 and 16 (k-means), and each group gets a copy of
the release's leaf cell (``clkbuf_16``) at its centre, driven from the net that drives the release's
nearest leaf buffer. All three stand at x 1,238 to 1,251 um, y 1,158 to 1,214 um, and are driven from
``clk_net_tap_01101`` beside ``clk_tree_leaf_01101_13`` (27 to 95 um away). The patch stage ended at
+0.221 ns on global routes, the detailed route left 621 violations in the denser corner and one marker
round 0; the shift stage left hold in shift at +0.147 ns. The repair rounds then gained nothing: -0.878,
-0.880 and -0.895 ns in the router's extraction (125 ends), 24 slew pins left. The frozen figures of F3
against the release's routed DEF: 2,556 cells added, 183 removed, 2,247 resized, 235 moved (F1: 2,960,
183, 2,393 and 204), within the goals of 3,600, 250, 4,500 and 400.

Sign-off of layouts F1 and F3
-----------------------------

Each layout was given the frozen table that ``make eco1-changes`` wrote for it, and ``signoff run
signoff/pesaro_wcb_eco1.toml --only frozen,clocks,slack,goals`` (F3; ``--only slack,clocks,goals`` for
F1), each with its own ``--out``; the other checks were not run on them. Excerpt for F3::

    PASS  frozen       7 of 7 items passed
            pass clock_tree: 0 changes
            note: clock_tree: frozen.except allows 49 changes
    OPEN  slack        44 of 45 items passed
            fail setup/func/ss_100C_1v60: -0.57149 ns (at least 0), u_evict.try_line[5]$_DFF_P_/Q to
                 u_evict.wait_count[4]$_DFFE_PP0P_/D; 87 of 28534 endpoints miss, by 16.26 ns in all
    FAIL  clocks       13 of 14 items passed
            pass slew/func/tt_025C_1v80: 146.58 ps (at most 150), u_merge.w3_written$_DFFE_PP_/CLK
            fail pending/*: nothing fails under the pending row pesaro_wcb-eco1:clocks: remove the row
    OPEN  goals        5 of 8 items passed
            pass cells_added: 2458 (at most 3600)
            pass cells_removed: 183 (at most 250)
            pass cells_resized: 787 (at most 4500)
            pass cells_moved: 235 (at most 400)
            pass nets_rerouted: 14520 (at most 20000)

The three goals that goals lists as not passed are the locked limits' bench and die figures, which a run
under ``--only`` without the bench and layout checks does not measure. Every clock item passed on F3,
port skew and slew included; the failing item is run r15's pending row, which this commit removes, as it
removes the goals row. Hold on F3: +0.100 ns in func at ff, +0.144 ns in shift at ff, setup in func
+3.724 ns at tt and +4.771 ns at ff.

F1 at the sign-off: setup -0.275 ns at ss (77 ends, ``u_evict.try_line[5]`` into
``u_evict.wait_count[2]``, 7.83 ns in all). Its clock pin slew at the typical corner was 161.33 ps
(20 pins over 150 ps, worst at ``u_merge.w3_written``, on a leaf that took new registers), so the flow
of this commit keeps F3's leaves of their own, which pass the clocks check, and gives up the 0.3 ns that
F1 had on setup.

The router's maximum-rule extraction read both layouts worse than the sign-off: -0.467 ns against
-0.275 ns on F1, -0.895 ns against -0.571 ns on F3. With the pattern rules it had read layout A 0.125 ns
better than the sign-off. Neither extraction of the router matches the sign-off's; the repair rounds
aim on the pessimistic side.


The cause: the depth of the patched logic
-----------------------------------------

Placement is not what limits these layouts. The worst path of F1 into ``u_evict.wait_valid`` runs 42
stages from ``u_evict.try_line[13]``, a data path of about 12.7 ns at ss, and every cell on it is a gate
that the ECO copied from the patched synthesis or a buffer that a repair added: the address compares of
the close attempt (``read_overtakes``, ``write_overtakes`` and the pin check behind ``acquire_pinned``)
are built again in the patch's cone, ahead of the new tracking terms, instead of being taken from the
release's gates. Synthesis alone reads the patched RTL 0.74 ns deeper than the release's (worst slack
-3.383 ns against -2.644 ns on its own estimate). The cone proof takes a net from the layout only where
the release has a net of the same function, and the release's synthesis folded these compares into
other gates (its enable of ``read_hold_xline`` is an ``a21o`` of the compare terms and ``wait_valid``),
so no such net exists for ``read_refused`` and most of its terms.

A first trial, outside the flow and not committed: ``read_overtakes``, ``write_overtakes`` and
``read_refused`` marked as kept nets in a copy of the patched RTL. Synthesis then read -3.146 ns (against
-3.383 ns) with 67,320 cells, and the cone proof of that netlist against the release's layout took 961
nets from the layout and refused 219 in 8 rounds, copying 1,269 gates (1,086 without the keeps). The
release has no nets of these functions, so keeping them in the patched synthesis alone does not let the
ECO take them.

Next steps, in order:

* Build the patch's new logic against nets that the release does have: the release's close enable of
  ``read_hold_xline`` (``~wait_valid & read_refused``, an ``a21o`` in its synthesis) and the registers'
  outputs, as a small netlist of its own (the tracking terms, the waiting bits' next states and the
  pointer), proved against the patched RTL by the equivalence checker as the cones are proved. The
  waiting bits need ``read_refused`` itself, which the release does not have either; their next state
  can be taken as the release's enable where ``wait_valid`` is 0 and a copy of the compare where it is
  1, which the proof must accept.
* Keep the new registers on leaves of their own (F3), whose clock and frozen figures pass.

What this leaves open
---------------------

* No layout of this run passes; release 1.1 is not signed off. ``signoff/pending`` keeps slack, clocks,
  goals and record for ``pesaro_wcb-eco1`` with this run's figures.
* The project's own checks were not run on a layout of this run.
* The committed frozen table is still run r14's; ``make eco1-changes`` writes the table of a layout.

The picture ``doc/images/pesaro_wcb_eco1_r16f3_routed.png`` shows layout F3, drawn by
``scripts/layout_image.tcl`` from its final DEF. Layout F3 ran at 7 threads in the clone of ``b6bf15e``;
``make signoff`` runs at 8, and the commits after ``b6bf15e`` move the repair options into the make
settings without changing them, so a clean-checkout run of this commit builds F3's flow but was not run.
