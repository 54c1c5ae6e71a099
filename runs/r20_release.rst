r20: release 1.1, laid out afresh from the patched RTL
======================================================

Release 1.1 takes the fair close tracking and the mends of five faults (review
rows PF-1 to PF-4 and FR-4) in the RTL, applied as patches to release 1.0's RTL
by ``make tree``, and lays the block out again from synthesis with the release
flow. The functional ECO of runs r14 to r19 is not used.

Layouts
-------

Every layout below ran at 8 threads on the same floorplan. The figures are the
router's own (ECO stage and the project's clock report on the router's
extraction) unless marked.

============================= ========== ========= ============= ============ ====================
Layout                        Setup (ns) Hold (ns) Skew at ss    Insertion    Other
                                                   func / shift  at ss (ns)
============================= ========== ========= ============= ============ ====================
trial, close tracking only    +0.390     +0.087    not measured  not measured sign-off electrical
                                                                              fails: 5 pins at
                                                                              0.758 to 0.766 ns
trial, gates and leaves moved +0.361     +0.082    not measured  not measured sign-off electrical,
                                                                              slack, clocks pass
first, patched RTL            +0.456     +0.087    0.749 / 0.749 3.707        skew and insertion
                                                                              over the limits
taps at 1.3, up to 4 parts    +0.471     +0.077    0.439 / 0.603 3.125        shift skew over
shift input to half a step    +0.440     +0.070    0.477 / 0.467 3.165        rule audit: an empty
                                                                              tap net
empty taps removed (final)    +0.476     +0.070    0.441 / 0.439 3.128        released; sign-off
                                                                              setup +0.421, hold
                                                                              +0.072 ns
============================= ========== ========= ============= ============ ====================

Clock gates. The first trial, with the close tracking alone, failed the
sign-off's electrical check on five clock pins (0.758 to 0.766 ns of slew at ss
against 0.75 ns). They were the leaf buffers and delay cells of tag CAM entry
gates whose registers spread over about 600 um: the gate's output could not
turn some 700 um of net within the limit. Each gate now stands at the middle
of its registers and its leaf buffers halfway towards it, so the leaves drive
the longer wires, and the trial's electrical, slack and clocks checks passed.

Taps. On the patched RTL the crowded south middle filled its taps at 1.1 times
an even share of the sinks, and tap 10000 took sinks 1,140 um apart. Its
leaves arrived 0.4 ns after the others, the balance lifted every leaf towards
3.34 ns, and the clock report read 3.707 ns of insertion and 0.749 ns of skew.
Splitting a slow tap into up to four parts alone brought the latest tap leaf
from 3.34 to 3.20 ns; taps at 1.3 times an even share brought it to 2.86 ns,
and the balance then converged in three rounds.

Shift skew. The shift input of the clock mux followed the functional one to
within a whole delay step, so the configuration registers arrived 0.16 ns
earlier in shift and set 0.603 ns of skew there. To within half a step it
takes one more delay cell, and shift skew fell to 0.467 ns.

Empty tap. With more room a tap, one tap (11011) took no sinks, and its
inverter drove a net with no load that the router left unrouted. The rule
audit found it (``clock_layer: clk_net_tap_11011 has no routed wire``). Such a
tap is now removed.

Testbench. Each run is now a process of its own. With every run in one
process the C++ of that process took about 28 minutes to compile after the
new cases were added, and the split bench builds in 77 s.

Release run
-----------

``make record ONLY=lock,design,bench,size,placement,routing,power,slack,exceptions``
on the working build of commit ``294d605`` renewed the rows of
``runs/signoff.csv`` (commit ``a7d8f76``). ``make signoff`` then ran in a fresh
clone of ``a7d8f76`` with an empty build folder: the tree, synthesis (66,569
cells, 14,006 registers), the layout to GDS and the sign-off with
``--release``, then the project's checks, in 46 minutes at 8 threads. Its final
DEF is byte-identical to the working build's, and its SPEF files equal the
hand-off's apart from the date line. The verdict::

    PASS  slack        45 of 45 items passed, 642 s
    PASS  clocks       13 of 13 items passed, 985 s
    PASS  ir           2 of 2 items passed, 1138 s
    PASS  mutants      2 of 2 items passed, 1153 s
    PASS  lvs          11 of 11 items passed, 1317 s
    PASS  drc          3 of 3 items passed, 2290 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS pesaro_wcb: 30 passed; not applicable: frozen, rebuilt, levels, faults

============================== ======================== ========================
Figure                         Release 1.0 (run r13)    Release 1.1 (run r20)
============================== ======================== ========================
Synthesized cells, registers   66,749, 13,949           66,569, 14,006
Setup at ss (func)             +0.389 ns                +0.421 ns
Hold, worst (shift, ff)        +0.075 ns                +0.072 ns
Clock insertion, skew at ss    3.14, 0.47 / 0.58 ns     3.128, 0.441 / 0.439 ns
Clock pin slew (typical)       132 ps                   132.2 ps
Power                          194.1 mW                 192.3 mW
IR drop (VDD)                  0.49%                    0.488%
Coverage, lines and branches   99.8%, 99.2%             99.8%, 99.3%
Mutants                        27 of 30, 17 of 20       28 of 30, 20 of 20
============================== ======================== ========================

The project's checks on the release layout: clock report on the sign-off's
SPEF 0.441 ns (func) and 0.439 ns (shift) of skew at ss with 3.128 ns of
insertion, and 0.254 and 0.249 ns at ff; rule audit 0 in every rule; scan
shift through eight chains of 1,750 or 1,751 flops with no memory row
collision; four-state check after reset; floorplan and scan targets 7 of 7.
The RTL check rests 121 of 42,960 compare points on 20,000 random cycles, as
for release 1.0. ``make handoff`` wrote and read back every view in the
working build and again in the clean checkout after the release run (6
minutes), with the same LEF, pin table and read-back table. CI (``.ci/run``, 7 steps) passed on a clean clone of
``f7b7469`` in about 13 minutes.

Not run or not shown: the FLUSH_BUSY half of PF-4 has no bench case; the
interface's close bound is not driven for an entry that first meets read pins
and then finds no slot; the full proof of the synthesized netlist against the
RTL with free registers (outside CI) was not run on release 1.1.
