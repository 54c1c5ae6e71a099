r13: release 1.0, whole sign-off from a clean checkout
======================================================

``make signoff`` ran in a fresh clone of commit ``2507bf3`` with an empty build folder. It synthesized the
RTL of commit ``dc3bdf0`` (66,749 cells with the ten macros, 13,949 registers), built the layout to GDS
(about 10 minutes at 8 threads), and ran the whole sign-off and the project's own checks, 55 minutes in
all. The sign-off ran without ``--record`` and compared its figures with ``runs/signoff.csv`` of run r12.
``make handoff`` then built the hand-off views from the same build, and ``signoff run
signoff/pesaro_wcb.toml --release`` ran on it.

The sign-off ended in SIGNOFF PASS, 30 checks passed, with frozen, rebuilt, levels and faults not
applicable. The goals check judged both goals of the corrected limits::

    PASS  goals        4 of 4 items passed, 0 s
            pass bench_write_beats_per_kcycle: 888 (at least 888)
            pass bench_read_hit_latency_cycles: 6 (at most 6)
            pass die_area_um2/min: 6.5218e+06 (at least 6.521e+06)
            pass die_area_um2/max: 6.5218e+06 (at most 6.5227e+06)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pesaro_wcb: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures
-------

=========================================== =========================================================
Figure                                      Value
=========================================== =========================================================
setup slack, func, ss_100C_1v60             +0.389 ns
hold slack, worst (shift, ff_n40C_1v95)     +0.075 ns (func at ff: +0.079 ns)
clock pin slew, typical corner              132 ps (limit 150)
clock latency and skew, sign-off            2.73 ns, 0.56 ns
power at the workload's activity            194.1 mW (110.2 mW in the macros)
static IR drop, feeds every 200 um a net    0.49% (8.8 mV at ``u_ecc_store``)
cell area, utilization with the macros      899,513 um2, 46.3%
wire length                                 5.80 m (met1 1.80, met2 1.73, met3 1.49, met4 0.77)
router markers, DRC                         0, 0
mutants                                     27 of 30, 17 of 20 in control logic
coverage                                    99.8% of lines, 99.2% of branches
RTL check                                   103 of 42,789 compare points on 20,000 random cycles
=========================================== =========================================================

The project's checks, from the same make target:

======================================== ============================================================
Check                                    Result
======================================== ============================================================
scan shift, final netlist                pass, 13,949 flops on 8 chains of 1,743 or 1,744, no memory
                                         row collision
four-state check after reset             pass
clock report, func and shift at ss       insertion 3.136 ns, skew 0.466 ns (func), 0.583 ns (shift)
clock report, func and shift at ff       insertion 1.221 ns, skew 0.243 ns (func), 0.305 ns (shift)
routed-database rule audit               0 in each rule (clock layers, padding, reserved met4, met5)
floorplan and scan targets               pass, 43.6% starting utilization
======================================== ============================================================

Worst paths
-----------

Re-reported from the sign-off's database, parasitics and effective constraints by
``scripts/worst_paths.tcl`` with input pins, and tabulated by ``scripts/worst_paths.py``. Depth counts
the cell arcs of the data path, and the unit is that of the end point.

Setup, func, ss_100C_1v60:

======= ===== ======= ======= ============ ===================================================================
Slack   Depth Cell ns Wire ns Unit         Start -> end
======= ===== ======= ======= ============ ===================================================================
0.389   43    9.941   0.613   u_tag_cam    ``u_evict.try_line[5]`` -> ``u_tag_cam.g_entry[10].u_gate.u_cell``
0.396   45    9.880   0.529   u_tag_cam    ``u_evict.try_line[5]`` -> ``u_tag_cam.g_entry[24].u_gate.u_cell``
0.421   42    9.928   0.612   u_tag_cam    ``u_evict.try_line[5]`` -> ``u_tag_cam.g_entry[16].u_gate.u_cell``
0.445   42    9.906   0.611   u_tag_cam    ``u_evict.try_line[5]`` -> ``u_tag_cam.g_entry[18].u_gate.u_cell``
0.466   42    9.887   0.610   u_tag_cam    ``u_evict.try_line[5]`` -> ``u_tag_cam.g_entry[9].u_gate.u_cell``
======= ===== ======= ======= ============ ===================================================================

Hold, func, ff_n40C_1v95:

======= ===== ======= ======= ============ ===================================================================
Slack   Depth Cell ns Wire ns Unit         Start -> end
======= ===== ======= ======= ============ ===================================================================
0.079   2     0.119   0.001   u_rd_fill    ``sch_rdata[121]`` -> ``u_rd_fill.in_data[121]``
0.087   2     0.125   0.001   u_rd_fill    ``sch_rdata[78]`` -> ``u_rd_fill.in_data[78]``
0.088   3     0.191   0.002   u_axi_rd     ``axi_araddr[15]`` -> ``u_axi_rd.spare_addr[15]``
0.090   3     0.198   0.002   u_axi_rd     ``axi_arlen[3]`` -> ``u_axi_rd.spare_len[3]``
0.091   3     0.183   0.001   u_csr        ``cfg_wdata[19]`` -> ``u_csr.w_data[19]``
======= ===== ======= ======= ============ ===================================================================

Hold, shift, ff_n40C_1v95:

======= ===== ======= ======= ============ ===================================================================
Slack   Depth Cell ns Wire ns Unit         Start -> end
======= ===== ======= ======= ============ ===================================================================
0.075   2     0.119   0.001   u_rd_fill    ``sch_rdata[121]`` -> ``u_rd_fill.in_data[121]``
0.082   2     0.304   0.001   top          ``u_csr.cfg_bresp[0]`` -> port ``cfg_bresp[0]``
0.083   2     0.125   0.001   u_rd_fill    ``sch_rdata[78]`` -> ``u_rd_fill.in_data[78]``
0.084   3     0.191   0.002   u_axi_rd     ``axi_araddr[15]`` -> ``u_axi_rd.spare_addr[15]``
0.085   2     0.307   0.001   top          ``u_csr.cfg_rdata[25]`` -> port ``cfg_rdata[25]``
======= ===== ======= ======= ============ ===================================================================

Setup is limited by logic depth, not wire: the close attempt's line in ``u_evict`` is compared against
the 40 tag-CAM entries and the match enables each entry's clock gate, 42 to 45 cell arcs with 6% of the
path in wires. The next step would be to register the attempt's compare a cycle ahead (the attempt
already spends three cycles from pick to try) or to drive the gate enable from a registered match.
Hold is limited by the port budgets: every worst hold path starts at a port whose minimum input delay of
0 ns counts from a register near the mean clock arrival, so the margin is the path's own delay less the
clock skew between that register and the end point. The next step would be to give those ports' first
registers a leaf of the clock tree that arrives early, or more hold margin in the flow for port paths.

Release run and hand-off
------------------------

``make handoff`` on the same build took about 7 minutes at 2 threads, and ``make -n handoff`` beforehand
listed no layout stage. It wrote the GDS (187 MB), the abstract LEF (848 signal pins, 407 supply strap
shapes, 701 reserved met4 tracks open in 1,785 stretches, no shape in the keep-out), the models at
ss_100C_1v60 (2.0 MB) and ff_n40C_1v95 (2.4 MB), the netlists (36 MB, and 67 MB with supply pins), SPEF at
both corners (151 and 148 MB, equal to the sign-off's own apart from the header lines), the SDC of
both modes (0.36 MB each, no ``source``), the rule audit (0 in every rule) and the clock report (pass in
both modes at both corners). The read-back loaded the LEF and each model into OpenROAD's timer around a
one-instance wrapper and the GDS into KLayout. Its table differs from the block's own timing only by
the constraints' uncertainty and derates, which the models leave out (integration notes, Read-back).

``signoff run signoff/pesaro_wcb.toml --release`` on the same build, with ``signoff/pending`` empty,
took 46 minutes and ended in the same verdict::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS pesaro_wcb: 30 passed; not applicable: frozen, rebuilt, levels, faults

Commit ``2507bf3`` is release 1.0 (tag ``v1.0``).

Open and unchecked
------------------

Mutants 2, 25, 28, 98, 100 and 104 survived (the bars were met). Mutants 25 and 28 are the old 24 and 27,
whose timing the interface leaves free. Mutants 98 and 104 change the line count of the new read-buffer
rule so that it holds a burst longer or never, and mutants 2 and 100 change which entry the low-water
rule or the drain picks; no test was written for these four in this run. SRAM-dependent timing rests on
the macros' typical-only model and is an estimate.
