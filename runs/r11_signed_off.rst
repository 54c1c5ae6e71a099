r11: whole sign-off passed from a clean checkout
================================================

``make signoff`` ran in a fresh clone of commit ``a74fd50`` with an empty build folder (``pd_full4``).
It synthesized the RTL of commit ``83abf41`` (65,245 cells, 13,778 registers), built the layout with the
flow of run r10 (SRAM pin access, 502 SRAM input buffers, 10 tap twins, the ECO stage) and ran the whole
sign-off and the project's own checks, 32 minutes in all at 8 threads. The flow to GDS took about 10
minutes of that.

The sign-off ended in SIGNOFF PASS, 29 checks passed, with frozen, rebuilt, levels, faults and record not
applicable (no frozen layout, no rebuilt view, no hardened sub-block, no planted fault; the run wrote its
figures to ``runs/signoff.csv``). Its last lines::

    PASS  routing      6 of 6 items passed, 531 s
    PASS  clocks       13 of 13 items passed, 642 s
    PASS  ir           2 of 2 items passed, 667 s
    PASS  lvs          11 of 11 items passed, 950 s
    PASS  drc          3 of 3 items passed, 1541 s
    SIGNOFF PASS pesaro_wcb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures
-------

=========================================== =========================================================
Figure                                      Value
=========================================== =========================================================
setup slack, func, ss_100C_1v60             +0.331 ns
hold slack, worst (shift, ff_n40C_1v95)     +0.035 ns (func at ff: +0.037 ns)
clock pin slew, typical corner              141 ps (limit 150)
clock latency and skew, sign-off            2.82 ns, 0.41 ns
power at the workload's activity            192.7 mW (110.2 mW in the macros)
static IR drop                              0.12% (2.2 mV)
cell area, utilization with the macros      873,657 um2, 45.9%
wire length                                 5.76 m (met1 1.80, met2 1.67, met3 1.48, met4 0.81)
global routing overflow                     0 edges (21.4% of the capacity used)
router markers after detailed routing       0
ECO stage                                   nothing to repair (setup +0.204 ns, hold +0.062 ns at
                                            the router's extraction)
=========================================== =========================================================

The project's checks, from the same make target:

======================================== ============================================================
Check                                    Result
======================================== ============================================================
scan shift, final netlist                pass, 13,778 flops on 8 chains of 1,722 or 1,723
four-state check after reset             pass
clock report, func and shift at ss       insertion 3.202 ns, skew 0.438 ns, pass
clock report, func and shift at ff       insertion 1.243 ns, skew 0.217 to 0.243 ns, pass
routed-database rule audit               0 in each rule (clock layers, padding, reserved met4, met5)
floorplan and scan targets               pass, 43.4% starting utilization
======================================== ============================================================

Open
----

The block has 65,245 cells against the requirements' estimate of about 37,000 (Size). The locked limits
plan 74,000, so the size check passes. The hold slack at the fast corner is 0.035 ns. SRAM-dependent
timing rests on the macros' typical-only model and is an estimate.
