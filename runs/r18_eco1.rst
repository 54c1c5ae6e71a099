r18: release 1.1, nets kept short round the crowded corner, and the clock skew
==============================================================================

Run r17 left release 1.1 unsigned on 17 pins over the slew limit at ss (layout G4/3). This run signs off
G4/3 in full from a clean checkout, finds the cause of the slew misses in the routes, adds repair rounds that
route such nets again within a length, and signs off the new layout H with ``--record``. The sign-off's own
checks now pass on H (with the frozen table renewed after the run); the project's clock report does not: the
skew of ``clk`` at ss is 0.604 ns in func and 0.730 ns in shift against 0.6 ns, and the rule audit finds a
clock trunk net on met2 in ten places. Release 1.1 is not signed off.

Where this run's figures come from
----------------------------------

* Clean checkout of commit ``6b28f92`` on a new machine (empty build folder), ``make signoff``: release 1.0
  rebuilt, the ECO applied (layout G4/3 again), ``signoff run signoff/pesaro_wcb_eco1.toml --release`` and
  the project's checks.
* Trials: each started from a database of the flow named in its row and ran one repair round
  (``flow/run_eco1_round.tcl``) at 8 threads with the settings named there. "Router" figures are the router's
  extraction after the round (slow corner with the kit's maximum RC rules). Slew and clock figures marked
  "diagnostic" come from short scripts outside the repository on that extraction: the slew report against
  the SDC's 0.75 ns, and ``scripts/clock_report.tcl`` with the round's SPEF. On layout G4/3 the diagnostic
  read 16 slew pins where the sign-off read 17, and a clock skew 0.05 to 0.08 ns below the clock report on
  the sign-off's SPEF.
* Layout H: the flow of commit ``d6f777b`` (``make eco1-gds`` at 8 threads; its rounds 4 to 6 are the trial
  databases H2, H3 and H, copied into the build folder and dated after their inputs, rounds 1 to 3 ran in
  the flow) and ``signoff run signoff/pesaro_wcb_eco1.toml -j 8 -v --record`` (out
  ``build/signoff/pesaro_wcb-eco1-r18``), then ``make eco1-checks`` with that run's SPEF.
* A clean checkout of commit ``77b976d`` (empty build folder) ran ``make signoff``: it rebuilt release 1.0
  (final DEF byte for byte as before) and the ECO's six rounds, whose figures matched the trials' round for
  round, to a final DEF byte for byte equal to layout H's (the GDS differs in its header's date only), and
  ``make eco1-changes`` found the committed frozen table equal to the layout's changes. Its sign-off with
  ``--release`` (out ``build/signoff/pesaro_wcb-eco1-full``)::

      PASS  frozen       7 of 7 items passed
      PASS  electrical   19 of 19 items passed
      PASS  slack        45 of 45 items passed
      PASS  drc          3 of 3 items passed
      PASS  record       25 of 25 items passed
      SIGNOFF PASS pesaro_wcb-eco1: 31 passed; not applicable: rebuilt, levels, faults

  The project's checks that ``make signoff`` runs after it gave the same results as below on layout H
  (scan shift and four-state check pass; clock report 0.604 and 0.730 ns at ss, rule audit fail), so
  ``make signoff`` does not pass.

G4/3 from a clean checkout
--------------------------

``make signoff`` of ``6b28f92`` rebuilt the release and the ECO to layout G4/3. The sign-off::

    FAIL  electrical   15 of 19 items passed
            fail slew/func/ss_100C_1v60: 17 pins over; worst load_slew35814/A 1.397 ns (at most 0.75) [open: ...]
    FAIL  record       0 of 1 items passed
            error run: runs/signoff.csv has no row for pesaro_wcb-eco1: run once with --record, and commit it [open: ...]
    SIGNOFF FAIL pesaro_wcb-eco1 (not signed off): 29 passed; failed: electrical, record; not applicable: rebuilt, levels, faults

Setup +0.172 ns at ss, hold +0.097 ns (func, ff) and +0.100 ns (shift, ff), DRC, LVS, gatesim, equiv, rtl,
power (194.76 mW) and IR (0.488%) passed. Of the project's checks, scan shift and the four-state check
passed; the clock report failed at ss (insertion 3.371 ns at ``u_merge.w3_written``, skew 0.684 ns in func
and 0.810 ns in shift, against 0.6 ns), which no earlier ECO run had read; the rule audit passed, but on the
database of the first repair round: with the ECO's folder as its build folder it took the release's ECO
stage folder name, ``eco/``, which in 1.1 holds the first round. ``tools/eco.mk`` now gives it the last
round's folder (``ECO_DIR``), for the hand-off too.

The slew misses
---------------

The nets over the limit on G4/3 were routed three to eleven times the half perimeter of their pins
(diagnostic):

===================== ============== ========== ============= ===========
Net                   driver         across um  wire um       over by ns
===================== ============== ========== ============= ===========
net35485              buf_4          177        1,353         0.685
net35398              buf_2          52         564           0.307
net29884              inv_4          209        880           0.212
net6346               inv_2          231        597           0.338
net22564              inv_2          178        456           0.088
net35496              buf_4          330        742           0.003
===================== ============== ========== ============= ===========

The third round's slew repair, 20% under the limit, changed 454 cells and routed 827 nets again through the
corner near the close attempt's logic; its incremental global route left 1,642 tracks of overflow there
(754 gcell edges over their adjusted capacity, all with free tracks), so the new nets went round it.

Trials and layouts
------------------

============ ========================================= ===============================================================
Layout       How                                       Result
============ ========================================= ===============================================================
H1           third round at slew margin 0              12 cells changed, 31 nets routed again; router setup +0.057
                                                       ns; 9 pins over (diagnostic): net22601 (833 um, 282 um
                                                       across) and the tag CAM's clock net ``_000672_`` (0.789 ns),
                                                       which the detailed route had moved and lengthened
G4/3+4       G4/3, fourth round, ratio 1.5             13 nets routed again within a length; detailed route at 283
                                                       violations after 41 iterations; stopped
H1+4a        H1, fourth round, ratio 1.5               2 nets; 7 pins left, all on ``_000672_`` (0.776 ns)
H1+4a+5      that, another round at ratio 1.0          ``_000672_`` 634 um, still 0.767 ns; router setup -0.046 ns
H2           H1, fourth round, ratio 1.0, allowance    5 nets (net22601, net22536 and three tag CAM clock nets);
             50 um (the flow's)                        no pin over the limit (diagnostic); router setup +0.057 ns
H2+d         H2, the patch's leaves given a driver     clock insertion 3.347 ns, worse than H2's 3.312 ns
             of their own beside their tap
H3           H2, fifth round: clock nets of the        9 nets, ``clk_net_tap_0110`` 1,445 to 1,079 um; insertion
             release over 5% plus 10 um longer than    3.279 ns, skew 0.614 ns (func) and 0.709 ns (shift),
             in the release routed again (the flow's)  diagnostic
H3+d16/8/4   H3, a driver of their own amid the        insertion 3.276, 3.311 and 3.236 ns
             leaves: clkinv_16, 8 or 4
H3+twin      H3, the leaves moved to the net of        insertion 3.226 ns; 3 pins over the slew limit (net21577,
             ``clk_tree_tap_01101_twin1``              517 um, 223 um across)
H            H3, sixth round: the leaves moved to the  insertion 3.226 ns, skew 0.561 ns (func) and 0.655 ns
             net of ``clk_tree_tap_01100``, the fourth (shift), diagnostic; no pin over the slew limit; router
             leaf given a copy of its driver (the      setup +0.142 ns
             flow's)
K            the flow with rounds 1 to 6 each keeping  rounds light (9 to 77 cells), no pin over the slew limit,
             every clock net of the release within 2%  insertion 3.247 ns: no better than H; not kept
             plus 5 um of its length
============ ========================================= ===============================================================

Why the skew grew. In the release the leaves behind ``clk_tree_tap_01101`` arrive at 3.09 to 3.12 ns at
ss (diagnostic), 0.02 ns under the latest leaf of the block; the release's shift skew at sign-off was 0.583
ns. On H2 the tap's input net ``clk_net_tap_0110`` had grown from 1,018 to 1,445 um in the second round's
detailed route (its input slew 0.340 to 0.411 ns), and the patch's three clock leaves added about 0.04 pF to
the tap's own net; its leaves reached 3.30 to 3.31 ns. The fifth and sixth rounds took back the length and
the load, but on H every stage of that branch is still a little slower than in the release (tap output
2.611 against 2.535 ns, leaf output 3.236 against 3.109 ns, diagnostic), with the tap's nets 79 and 111 um
longer and denser neighbours; trial K, which held every clock net of the release near its length through
all rounds, did not do better.

Layout H in the sign-off
------------------------

``signoff run signoff/pesaro_wcb_eco1.toml -j 8 -v --record``::

    FAIL  frozen       6 of 7 items passed
            fail clock_tree: 1 changes: eco1_clk_drive_1 (added)
    FAIL  electrical   19 of 20 items passed
            fail pending/*: nothing fails under the pending row pesaro_wcb-eco1:electrical: remove the row
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row pesaro_wcb-eco1:record: remove the row
    SIGNOFF FAIL pesaro_wcb-eco1 (not signed off): 28 passed; failed: frozen, electrical, record; not applicable: rebuilt, levels, faults

The frozen table, written before the run by ``make eco1-changes``, did not list the copy of a clock driver
that the sixth round adds; ``scripts/eco_changes.py`` now lists ``eco1_clk_drive_*`` with the leaf buffers
(commit ``2a0396c``), and ``--only frozen`` then passed (7 of 7). The electrical check passes: its fail is
only the pending row, which is removed with the record row (commit ``77b976d``).

Project checks on H (``make eco1-checks`` with the SPEF of that run)::

    SCAN SHIFT PASS   (8 chains: 1,743, 1,744, 1,743, 1,797, 1,745, 1,743, 1,744, 1,744 flops)
    XCHECK PASS
    clock report: func ss skew 0.604 ns, shift ss 0.730 ns (limit 0.600), insertion 3.291 ns: FAIL
                  func ff 0.297 ns, shift ff 0.359 ns: PASS
    RULE AUDIT FAIL   clock_layer 10: clk_net_tap_0110 on met2 and via2 away from its pins near (1,251, 1,222)
                      and (1,273, 1,221) um; the database after the fifth round (H3) passes the
                      audit, so the sixth round's detailed route moved that net there
    floorplan and scan target check: 7 of 7 (on the release's placement)

``make handoff-eco1`` on the same build wrote the GDS, the abstract LEF, both netlists, Liberty and SPEF at
ss and ff, and the SDC of both modes of layout H, and then stopped on the failing rule audit, as the hand-off
of a layout that fails it must; no read-back ran, and these views are not a release.

Before and after
----------------

================================ ========================= =========================================
Figure                           run r13 (release 1.0)     run r18, layout H (release 1.1)
================================ ========================= =========================================
Setup, func, ss                  +0.389 ns                 +0.261 ns
Hold, func, ff                   +0.079 ns                 +0.097 ns
Hold, shift, ff                  +0.075 ns                 +0.130 ns
Clock insertion, skew at ss      3.14 ns; 0.47 (func),     3.291 ns; 0.604 (func), 0.730 ns (shift)
                                 0.58 ns (shift)
Clock pin slew, typical corner   132 ps                    148.2 ps
Cells (synthesis)                66,739                    66,721 (14,003 registers)
Cells added, removed, resized,   none                      1,499, 118, 557, 72; 8,815 nets routed
moved                                                      again (goals 3,600, 250, 4,500, 400, 20,000)
Power at the workload            194.1 mW                  194.69 mW
Static IR drop                   0.49% (8.8 mV)            0.488% (8.8 mV)
Worst setup path                 ``u_evict.try_line[5]``   the same path, +0.261 ns
                                 to the clock gate of tag
                                 CAM entry 10, +0.389 ns
================================ ========================= =========================================

What this leaves open
---------------------

* Release 1.1 is not signed off. The sign-off's checks pass on H with the renewed frozen table, but the
  project's clock report fails at ss (skew 0.604 ns in func, 0.730 ns in shift) and the rule audit finds
  ``clk_net_tap_0110`` on met2 in ten places. The release left 0.017 ns of shift skew; the ECO's rounds
  cannot route the tap branch above the close attempt's logic back to the release's delay.
* Next: keep the release's clock wires as they were, from the patch stage on (restore each clock net of the
  release with the release's pins to its own wires, or route the patch so that no clock wire of the release
  is moved). A rerun of the fifth round on H2 that gave the rerouted trunk nets their layer range in the
  same request as their length wrote a DEF identical to H3's.

The picture ``doc/images/pesaro_wcb_eco1_r18_routed.png`` shows layout H, drawn by
``scripts/layout_image.tcl`` from its final DEF.
