r08: second layout
==================

This run rebuilt the layout after the first whole sign-off of r07 (``pd_full1``) with the fixes below,
in ``build/pesaro_wcb/next2``, and ran the sign-off's timing, antenna, placement and routing checks on it
(``pd_next2``). Its whole sign-off was not run within this pass.

Findings of the first whole sign-off
------------------------------------

The first whole sign-off ended in SIGNOFF FAIL, with 18 checks passed (IR drop 0.12% on the chip's
assumed met5 straps, LVS, equivalence, power at 188.6 mW among them). Its failing items, with the
fix that followed:

============== ================================================ =========================================
Check          Figure                                           Cause and fix
============== ================================================ =========================================
antenna        1,040 nets over their ratio                      long met3 runs over the side-area limit;
                                                                diode repair on the routed wires, up to
                                                                three rounds
slack          output hold -0.359 ns in shift (``cfg_bresp``)   configuration clock early against the
                                                                mean in shift; rebalanced with the tree
clocks         clock slew 304 ps at typical (limit 150),        macro clock pins shared leaf nets with
               445 of 13,778 pins; skew 1.83 ns                 registers; own leaves for macro pins, and
                                                                the tree balanced on the estimate again
electrical     21 pins over the 0.75 ns slew limit              design repair now keeps 20% in hand
placement      1 cell without a tap (``rebuffer20841``)         a 3.6 um row between two macro halos;
                                                                rows under 14 um are removed
drc            7 of m4.2, 4 of npc.2                            m4.2 at SRAM pins beside reserved tracks
                                                                (open); npc.2 where o21ai abuts and2_0,
                                                                now padded
routing        211 markers                                      SRAM pins beside reserved tracks (open)
crossings      1,532 unlisted crossings                         no [[crossing]] entries and no
                                                                ``related_clocks`` in the configuration
rtl, gatesim   557 registers differ; 2 bench runs fail on the   the RTL in the work tree has changed since
               synthesized and the final netlist                the netlist was synthesized
mutants        the pending row ``pesaro_wcb:mutants`` no        the row is to be removed
               longer fails
record         no row in ``runs/signoff.csv``                   a run with ``--record`` is needed
============== ================================================ =========================================

The scan shift of the final netlist also failed: two chains no longer traced, because repair had swapped
pins and rebuilt logic under the functional mode's case analysis, which holds ``scan_en`` at 0, so that
the scan data of one flop reached the next only through other gates. No repair swaps pins or rebuilds
logic now, and the chain tracer passes through ``bufinv`` cells, which sizing may pick for an inverter.

Layouts after the fixes
-----------------------

Three layouts were built from the same placement flow and checked by the sign-off's timing, antenna,
placement and routing checks (and DRC on the last), and by the project's scripts. They differ in the
leaf groups of the clock tree and in the repairs named below.

=============================== ================ ================ ================ ================
Figure                          pd_full1 (r07)   next2            next4            next5
=============================== ================ ================ ================ ================
leaf group span (um)            none             400              250              400
scan_en freed for repair        no               no               yes              yes
and2_0 padded                   no               no               yes              yes
setup slack, sign-off (ns)      0.571            0.300            0.564            0.601
hold slack, sign-off (ns)       -0.359           0.097            0.064            0.051
insertion, clock report (ns)    3.815            3.348            3.426            3.346
skew, clock report (ns)         1.957            0.530            0.538            0.465
clock slew at tt, sign-off (ps) 304              153 (19 pins)    pass             159 (19 pins)
slew over 0.75 ns (pins)        21               116 (scan_en)    86 (leaf inputs) 36 (leaf inputs)
antenna nets                    1,040            0                3                3
router markers                  211              219              226              not run
DRC markers                     11               not run          10 (m4.2)        not run
rule audit, reserved met4       64               61               62               67
scan shift, four-state check    chains broken    pass             pass             pass
=============================== ================ ================ ================ ================

The clock report's insertion and skew are the worst over both modes at ss_100C_1v60 with the
constraints' derates; at ff_n40C_1v95 they were 1.30 to 1.32 ns and 0.23 to 0.29 ns. On next2 the report
gave the same figures from its own extraction as from the sign-off's SPEF.

The last two differ in one setting. Groups of at most 250 um kept every register's clock slew under
150 ps at the typical corner, but tap ``clk_tree_tap_00111`` then drove so many leaf buffers that their
inputs saw 0.93 ns at the slow corner; at 400 um that fell to 0.79 ns and the clock slew rose to 159 ps
on 19 registers. The flow is left at 400 um (next5, copied to ``build/pesaro_wcb``). The next step is a
cap on the leaf buffers of one tap, with a second tap where it is exceeded.

The three antenna nets that remain end on SRAM inputs (``addr0``, ``addr1``, ``csb0``), where the repair
cannot place a diode near the pin inside the halo. The DRC markers (m4.2) and the router's markers lie at
SRAM pins beside reserved met4 tracks, as in r07.

Unchecked on next4 and next5: the whole sign-off (function, logic, power, IR drop, LVS), and DRC and the
router's checker on next5.
