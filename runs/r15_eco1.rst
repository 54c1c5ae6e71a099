r15: release 1.1, the ECO with proved cones, isolated loads and short clock leaves
==================================================================================

Run r14 left release 1.1 with five failing sign-off checks on its second layout: equiv and rtl (74
and 35 registers of ``u_evict``), setup at ss (-0.158 ns), clock pin slew at the typical corner (221 ps)
and record. This run finds the cause of each, changes the ECO stages, and builds the ECO again on the
routed layout of 1.0.

Where this run's figures come from
----------------------------------

Every layout of this run starts from the routed database of release 1.0 that ``make signoff`` rebuilt from
a clean clone of commit ``59b22aa`` (its routed DEF is byte for byte, SHA-256 ``0cf73c22...``, the one of
run r14's development checkout and of its fresh clone of ``9cadb0f``). That ``make signoff`` then stopped
in the ECO's patch stage (layout B below). The later ECO layouts were built with ``make eco1-gds`` in clones
of later commits, each given a copy of that 1.0 build, so that 1.0 was not synthesized and laid out again
for each; none of them is a clean-checkout ``make signoff`` of one commit.

======== ============ ===============================================================================
Layout   Commit       What happened
======== ============ ===============================================================================
A        ``7a327c1``  proved cones, isolated loads, registers beside their leaf's register (after the
                      spreading), two a leaf. Signed off (below): equiv and rtl pass; setup -0.160 ns
                      at ss, clock pin slew 151.5 ps, goals on removed (449), moved (652) and rerouted
                      nets (20,077) missed
B        ``59b22aa``  as A but marker rounds that took the nets near the markers too: 95, 2,293 and
                      3,862 violations; the shift stage refused to extract it
C        ``c070b44``  registers held beside their leaf's register through the spreading, setup repair
                      without buffer removal or sizing down; the release's ECO stage stopped on its own
                      clock-net check after its repair changed a register on a leaf
D        ``d0a5623``  leaf chosen by slew, passing over leaves of registers under 1 ns: every new
                      register fell back to the nearest leaf, so the layout would have been C's; stopped
E        ``f96ba44``  one new register a leaf, leaves of registers under 0.7 ns passed over, the patch
                      stage's setup repair aiming 0.3 ns above zero, the release's ECO stage with every
                      register held (``flow/run_eco1_round.tcl``): the layout that this record signs off
======== ============ ===============================================================================

Equivalence: the cause
----------------------

The cone script took a net from the layout wherever a net of the release's synthesis had the same
values as the patched net on 3 x 1,024 random vectors, checked again on a second seed. Random values
never make a 20-bit address compare true, so two nets that differ only behind such a compare look
equal. A miter of the two netlists (the patched synthesis and run r14's second layout), cut at the
registers and with the cells written out from their Liberty functions, was given to the equivalence checker: not
equivalent, and the counterexample, evaluated net by net along the patch's 998 reused inputs, showed
17 reused nets differing, among them the next state of ``u_ecc_cache.read_pins[114]`` (a count that
changes only when a read of its line is accepted or retired), which the script had matched to the
present state of that register.

The fix: the cone script now writes, for every net that the patch takes from the layout, the patched
netlist's cone and the layout's stand-in as two small modules (``eco_golden``, ``eco_candidate``), and
``tools/eco_proof.py`` proves them pair by pair with the equivalence checker. A pair that differs is refused and its
cone is copied from the patched netlist instead, and the cones are written again, until the checker proves
every pair. On this run's inputs that took 8 rounds: 38, 42, 30, 10, 4, 4 and 1 pairs refused, 129 in
all; 804 nets are taken from the layout, all proved; 1,086 gates copied (936 in run r14), 174
inverters on old nets, 46 registers. The same miter, over all 13,995 registers' next states with
``scan_en`` and ``test_mode`` at 0, proves the patch stage's database equivalent to the patched
synthesis; on run r14's second layout it fails, as it should.

Clock pin slew: the cause
-------------------------

Read from run r14's second layout at the typical corner with its sign-off parasitics, the leaves that
took new registers had grown long: ``clk_net_leaf_01101_13`` (21 sinks, three of them new) had 763 um
of wire and 220 ps at its pins, ``clk_net_leaf_01101_9`` 618 um and 172 ps, while the release's leaves
have 275 to 433 um and up to 133 ps. The new registers had been placed at their logic and joined the leaf
of the nearest register on their clock, which could lie tens of microns away. On layout A each new
register was placed beside the register whose leaf it took, two to a leaf: the worst clock pin slew fell
to 151.5 ps (4 pins over 150 ps). Layout E takes one to a leaf.

Setup: the cause
----------------

The release's worst path starts at ``u_evict.try_line`` and ends at the tag CAM's clock gates. The
patch's copied compares loaded ``try_line`` directly, on the register's output ahead of the buffer tree
that the release's repair built. Since layout A every old net whose setup slack at its driver was under
1 ns at the start of the stage gives all its new loads, on every branch of its buffer tree, to one buffer
beside its driver (212 nets, ``try_line`` among them). Layout A still missed by 0.160 ns at ss on the
same kind of path (``u_evict.try_line[4]`` into ``u_tag_cam.g_entry[13]``'s clock gate, 31 ends). Its
launch clock arrives later than the release's: the leaf of ``try_line[4]`` had taken two new registers
(22 sinks), and the path runs through inverter pairs that the ECO's repair had added. A comparison of that
path with the release's, made with the router's timer, could not separate the two, since the release's
figures there come from the router's extraction and the ECO's from the sign-off's, and the two extractors
read the clock trunk's capacitance 10 to 18% apart. Layouts C to E therefore keep new registers off the
leaves of registers under 0.7 ns and aim the patch stage's repair 0.3 ns above zero.

Routing
-------

The first detailed route of the patch stage leaves about 90 to 250 violations in a crowded corner of
``u_evict`` (x 1,165 to 1,270 um, y 1,120 to 1,270 um), and one round of routing the markers' nets again
ended at 95 on one layout, where the stage used to stop. The rounds now go on through a round that does
not lower the count and end after three rounds without a new low: 91, 95, 50 and 0 on layout A, 245, 32
and 0 on C, 164 and 0 on E. A first version also took the nets with a pin within 3 um of a marker in such
a round: on layout B it took 560 and then 3,601 nets and left 2,293 and 3,862 violations, so that widening
is off. Taken from the 95-violation database, the markers' nets alone went to 22 and then 0 in two rounds
(a trial at 4 threads).

Layout A: sign-off
------------------

``signoff run signoff/pesaro_wcb_eco1.toml -j 6 -v`` on layout A, with the frozen table that ``make
eco1-changes`` wrote for it (the committed table is run r14's), ended in SIGNOFF FAIL. Excerpt::

    PASS  frozen       7 of 7 items passed
    FAIL  equiv        6 of 7 items passed
            pass registers: 13995 of 13995 registers' next states proved equal to the synthesised netlist
            fail pending/*: nothing fails under the pending row pesaro_wcb-eco1:equiv: remove the row
    FAIL  rtl          7 of 8 items passed
            pass registers: 13892 of 13995 registers' next states proved equal to the RTL
            pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
    PASS  gatesim      24 of 24 items passed
    OPEN  slack        setup/func/ss_100C_1v60: -0.16016 ns, u_evict.try_line[4]$_DFF_P_/Q to
                       u_tag_cam.g_entry[13].u_gate.u_cell/GATE; 31 of 28534 endpoints miss
    OPEN  clocks       slew/func/tt_025C_1v80: 151.52 ps (at most 150), u_evict.waiting[10]$_DFFE_PP0P_/CLK;
                       4 of 13995 pins over
    FAIL  goals        cells_removed: 449 (at most 250); cells_moved: 652 (at most 400);
                       nets_rerouted: 20077 (at most 20000)
    OPEN  record       runs/signoff.csv has no row for pesaro_wcb-eco1

Every other check passed: lock, design, size, structure, crossings, bench, coverage, mutants, antenna,
grid, placement, macros, power, parasitics, electrical, corners, exceptions, constrained, sdc, routing,
lvs, ir, drc. The equiv and rtl items that fail are the stale pending rows of run r14, which this commit
removes.

=================================== =================== =================== =====================
Figure                              Release 1.0 (r13)   r14, second layout  r15, layout A
=================================== =================== =================== =====================
setup, func, ss_100C_1v60           +0.389 ns           -0.158 ns           -0.160 ns
setup, func, tt / ff                                                        +3.789 / +4.771 ns
hold, worst                         +0.075 ns (shift)   not recorded        +0.103 ns (func, ff)
hold, shift, ff_n40C_1v95           +0.075 ns                               +0.142 ns
clock pin slew, typical corner      132 ps              221 ps              151.5 ps
registers                           13,949              13,995              13,995
cells added / removed               0                   2,049 / 183         3,011 / 449
cells resized / moved                                   3,274 / 305         3,800 / 652
nets routed again                                       16,894              20,077
power                               194.1 mW            194.7 mW            194.6 mW
static IR drop                      0.49%               0.49%               0.49% (8.8 mV)
equivalence to the patched netlist  n/a                 74 registers differ all registers proved
=================================== =================== =================== =====================

The removed cells of layout A are the 183 of the patch's dead cones and 266 of the release's repair
buffers that the patch stage's setup repair took out (432 removed, 819 inserted, 7,316 resized, 4,092 of
them down); layouts C to E forbid both in that repair.

Layout E
--------

On layout E the patch stage ended at +0.321 ns on global routes and 0 violations after one marker round;
the shift stage left hold in shift at +0.142 ns. In the router's extraction setup then read -0.512 ns
(81 ends), and the worst ends had moved to the new registers' own inputs (``u_evict.read_hold_xline[14]``,
``wait_valid``, ``waiting``): with one new register a leaf and the leaves of critical registers passed
over, 43 of the 46 found no leaf within 100 um of their nearest register and took one up to 267 um away,
so that their logic stretched with them. The first round of the release's ECO stage took its repair back
(it timed worse in full) and left -0.508 ns; the second round's repair reached -0.250 ns and then the
stage's own check of the clock nets stopped it (``clk_net_leaf_10010_10`` changed, with every register
and clock gate held), so layout E has no GDS and was not signed off.

What this leaves open
---------------------

* No ECO layout of this run passes: layout A misses setup at ss by 0.160 ns, clock pin slew by 1.5 ps and
  three goals on the frozen figures; the flow of the last commit (layout E) stops in its second repair
  round. ``signoff/pending`` lists slack, clocks, goals and record for ``pesaro_wcb-eco1``.
* The leaf rule trades clock loading against distance: one register a leaf near ``u_evict`` leaves too
  few free leaves, and the registers then lie far from their logic. A leaf buffer of the ECO's own for the
  46 registers (a clock-tree change that the frozen table would list) or two registers a leaf with the
  setup margin of layout E are the next candidates.
* The clock-net check of the release's ECO stage stops on a change that this run did not identify; the
  database of the failing round is not written, so the next run should write it before the check.
* The committed frozen table is still run r14's and must be written again from the layout that is signed
  off.

The picture ``doc/images/pesaro_wcb_eco1_r15a_routed.png`` shows layout A, drawn by
``scripts/layout_image.tcl`` from its final DEF.
