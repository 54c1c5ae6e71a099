r21: release 1.2, ECC fills shared between reads and closes
============================================================

Release 1.2 adds one mend to the RTL of release 1.1 (review row PF-5) as
``patches/read_fill.patch``, applied by ``make tree`` after the two patches of
1.1, and lays the block out again from synthesis with the flow of release 1.1
unchanged.

Fault
-----

Single-beat partial writes over 40 regions (more than the 32 ECC lines) at 60
cycles of scheduler latency make nearly every close a read-modify-write whose
ECC line must be filled. The fill engine took a pending read-modify-write fill
at every idle cycle ahead of a read waiting at R3, so a read of an uncached
region, and every read behind it, waited as long as the writes went on. The new
bench case read_starve on release 1.1::

    ERROR cycle 4315: read_starve: read of line 030003 got no data command
    within 1000 cycles of its AR handshake at stream cycle 3001, ...

With the bound raised to 27,000 cycles the read got no data command while
1,666 writes were answered.

Mend
----

The first mend shared the engine in turn (after a read-modify-write fill a
waiting read goes next) and kept replaceable ECC cache slots from closes while
a read at R3 missed. Read 030003 was then answered in 472 cycles, but with nine
reads in the case one read waited 3,054 cycles. A probe build that printed the
hold of every read showed the cause: a tracked close that had found no slot
held every read at R1 for up to 2,709 cycles, while other closes took each
slot that a write-back freed. The tracked close now has the next replaceable
slot kept for it as well (``acquire_reserved``), and both waits ask for a
victim write-back at once. The longest hold in the same probe fell to 170
cycles.

======================================= ============= =========== ===========
Case read_starve                        Release 1.1   First mend  Release 1.2
======================================= ============= =========== ===========
read 030003, cycles from AR (seed 1)    no command    472         292
longest of eight reads (seed 1)         not reached   1,157       654
longest of nine reads, seeds 1 to 16    not reached   up to 3,054 322 to 573
writes answered in 30,000 cycles        not reached   1,899       2,294
======================================= ============= =========== ===========

The release 1.2 figures of the first two rows are from the sign-off's bench
run (partial_rmw with +read_starve). The case's bound is 1,000 cycles, derived
in the testbench from the scheduler latency, one pass of the close pointer,
a victim write-back and three fills.

Layout and release run
----------------------

Synthesis gave 66,478 cells with 14,006 registers (66,569 in run r20). The
flow's ECO stage mended four slew pins with four new cells and met timing with
no repair. ``make record ONLY=lock,design,bench,size,placement,routing,power,slack,exceptions``
on the working build of ``1fb10ae`` renewed ``runs/signoff.csv`` (commit
``4899f99``). ``make signoff`` then ran in a fresh clone of ``4899f99`` with
an empty build folder. Its final DEF and netlist are byte-identical to the
working build's.

The verdict, 42 minutes at 8 threads in all::

    PASS  slack        45 of 45 items passed, 579 s
    PASS  clocks       13 of 13 items passed, 874 s
    PASS  mutants      2 of 2 items passed, 1012 s
    PASS  ir           2 of 2 items passed, 1024 s
    PASS  lvs          11 of 11 items passed, 1173 s
    PASS  drc          3 of 3 items passed, 2089 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS pesaro_wcb: 30 passed; not applicable: frozen, rebuilt, levels, faults

============================== ======================== ========================
Figure                         Release 1.1 (run r20)    Release 1.2 (run r21)
============================== ======================== ========================
Synthesized cells, registers   66,569, 14,006           66,478, 14,006
Setup at ss (func)             +0.421 ns                +0.505 ns
Hold, worst (shift, ff)        +0.072 ns                +0.067 ns
Clock insertion, skew at ss    3.128, 0.441 / 0.439 ns  3.032, 0.401 / 0.389 ns
Clock pin slew (typical)       132.2 ps                 132.6 ps
Power                          192.3 mW                 191.2 mW
IR drop (VDD)                  0.488%                   0.488%
Coverage, lines and branches   99.8%, 99.3%             99.8%, 99.3%
Mutants                        28 of 30, 20 of 20       28 of 30, 20 of 20
============================== ======================== ========================

The project's checks in the same run: clock report on the sign-off's SPEF
0.401 ns (func) and 0.389 ns (shift) of skew at ss with 3.032 ns of insertion,
and 0.242 and 0.220 ns at ff; rule audit 0 in every rule; scan shift through
eight chains of 1,750 or 1,751 flops with no memory row collision; four-state
check after reset; floorplan and scan targets 7 of 7. The RTL check rests 109
of 42,960 compare points on 20,000 random cycles (121 in run r20). The
gate-level runs of the bench include partial_rmw with read_starve on both
netlists. ``make handoff`` wrote and read back every view in the working build and
again in the clean checkout after the release run (6 minutes), with the same
LEF, pin table and read-back table. CI (``.ci/run``, 7 steps) passed on a clean clone of
``14745b2`` in about 15 minutes. The pins moved against release 1.1, and the integration notes
carry the new pin table, clock figures and read-back table.

Not run or not shown: the FLUSH_BUSY half of PF-4 still has no bench case; the
read_starve case runs at one scheduler latency (60 cycles) and one traffic
pattern; the full proof of the synthesized netlist against the RTL with free
registers (outside CI) was not run on release 1.2.
