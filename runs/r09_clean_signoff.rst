r09: whole sign-off of the current RTL from a clean checkout
=============================================================

``make signoff`` ran in a fresh clone of commit ``55da4d9`` with an empty build folder (``pd_full2``).
It synthesized the RTL of commit ``83abf41`` (65,255 cells, 13,778 of them registers), built the layout
with the flow of run r08 in 15 minutes at 8 threads, and ran the whole sign-off and the project's own
checks in 54 minutes in all. The sign-off ended in SIGNOFF FAIL, with 23 checks passed.

Results
-------

==================== ================================================= ==================================
Check                Figure                                            Cause
==================== ================================================= ==================================
gatesim, rtl         pass (both failed in r07 on an older netlist)
setup, hold          +0.420 ns, +0.080 ns over both modes and corners
power                194.4 mW
lvs                  one short between ``_028897_`` and ``net6222``    left by the router on met1 at
                                                                       (1126.3, 1163.7) um
routing              174 router markers                                SRAM pins next to reserved met4
                                                                       tracks, and the short above
drc                  12 of m4.2                                        the same SRAM pins
antenna              5 nets                                            3 SRAM inputs on the macros' side
                                                                       edges, 2 clock delay-cell inputs
                                                                       (ratios 420 and 529 against 400)
clocks, electrical   pass; their pending rows failed as stale          the new placement left no tap
                                                                       with slow leaves
==================== ================================================= ==================================

The project's checks on the same layout:

======================================== ============================================================
Check                                    Result
======================================== ============================================================
scan shift, final netlist                pass, 13,778 flops on 8 chains
four-state check after reset             pass
clock report, func and shift at ss       insertion 3.518 ns (limit 3.5), skew 0.625 ns (limit 0.6), fail
clock report, func and shift at ff       insertion 1.295 ns, skew 0.202 to 0.233 ns
routed-database rule audit               59 shapes on reserved met4 tracks, 3 clock shapes on met2, fail
floorplan and scan targets               pass, 43.4% starting utilization
======================================== ============================================================

The earliest clock pins were the macros' (2.89 ns) and the latest a tag register under the slowest tap
(3.52 ns), so one tap set both the insertion and the skew.

What followed
-------------

Run r10 took up the SRAM pin access, the side-pin antennas, the slow tap and the router's leftover
short, and added the ECO stage.
