r12: closure of the review of run r11
=====================================

The work after run r11 changed the RTL four times, the flow's reading of the constraints and its
extraction, the IR assumption, the scan shift check and the bench. These runs decided each step. They
were made in the working tree at 4 or 8 threads, apart from the sign-off's own runs named below.

Hold correlation (layout of run r11)
------------------------------------

The flow kept 0.1 ns of hold margin, yet the sign-off measured +0.035 ns on the same layout. The worst
hold paths were the same in both tools and both modes, from ``axi_ar*`` inputs to ``u_axi_rd.spare_*``.
Their launch is the port budget's reference register, which the constraints pick by mean clock arrival
when they are read. The flow read them before any parasitics, so it took a register that is late on the
finished tree (1.118 ns against 1.043 ns at the sign-off), and every input hold path looked 33 to 48 ps
better than it is. Counted at global route, where the repair decides:

============================================================= ============ ========
Step (func, ff_n40C_1v95)                                      Worst hold   Change
============================================================= ============ ========
flow as it was: constraints before parasitics, two corners     0.100 ns
constraints read after the global-route estimate               0.053 ns     -47.5 ps
one corner loaded instead of two                               0.050 ns     -3.1 ps
sign-off's extraction in place of the global-route estimate    0.037 ns     -12.6 ps
shift mode in place of func (the sign-off's worst)             0.035 ns     -2.5 ps
============================================================= ============ ========

The flow now reads its constraints after the parasitics at every stage, extracts each corner on its own
(the fast corner with the kit's minimum rules and the sign-off's via resistances) and reports shift hold
in the ECO stage. Trial t1, the RTL of run r11 through the new flow, then gave:

===================== ===================== =====================
Figure                Flow (ECO stage)      Sign-off (slack only)
===================== ===================== =====================
setup, func, ss       +0.248 ns             +0.402 ns
hold, func, ff        +0.093 ns             +0.096 ns
hold, shift, ff       +0.059 ns             +0.111 ns
===================== ===================== =====================

Hold at ff in func now agrees within 3 ps, and the margin of 0.1 ns stays, since single ends still read
up to 45 ps better at global route than at sign-off. Shift hold reads pessimistic in the flow on 33
``cfg_*`` outputs, whose output delay has a reference pin that the router's timer takes at its late
arrival. Setup at ss reads 127 to 154 ps pessimistic in the flow, which is not explained.

IR at a 200 um strap pitch (layout of run r11)
----------------------------------------------

With the chip's met5 straps taken every 200 um for each net in place of 50 um, the sign-off's ir check
read 0.488% on VDD (8.79 mV at ``u_ecc_store``) and 0.449% on VSS against the 3% limit, from 572 and
559 feed points. The final figures are in run r13.

Scan shift with a collision report failing it
---------------------------------------------

On the final netlist of run r11 the changed check failed, as it must: all 8 chains shifted, and the
SRAM models reported 52 same-row reads and writes (``memory row collisions during shift: 52``, exit 2).
With the chip selects held in shift, the netlist of the layout after the hold fix passed with none.

RTL changes and their layouts
-----------------------------

========= ================================================= ======== ============ ============ ===========
RTL       Change                                            Cells    Flow setup   Flow hold    Flow hold
                                                                     (ss)         (func, ff)   (shift, ff)
========= ================================================= ======== ============ ============ ===========
83abf41   run r11, trial t1 with the new flow               65,255   +0.248 ns    +0.093 ns    +0.059 ns
b8efcc7   chip selects held in shift, read hold, load hold  65,486   +0.357 ns    +0.068 ns    +0.037 ns
17a8ee0   the hold ends on a write refusal                  65,303   n/a          n/a          n/a
dc3bdf0   read-buffer room before a burst starts            66,749   +0.492 ns    +0.090 ns    +0.019 ns
========= ================================================= ======== ============ ============ ===========

The layout of 17a8ee0 went through the sign-off in the working tree as far as lvs, drc and mutants
(killed when the next RTL change came): every check that finished passed except bench, design and
gatesim, which failed on the run ``read_buffer_full`` (a read-path deadlock, review row CR-10) and on the
bench's sixteen runs against the sign-off's limit of twelve. The project's checks passed on it: scan
shift through 8 chains of 1,726 or 1,727 flops with no collision, the four-state check, the rule audit
and the floorplan check.

The deadlock fix adds 1,263 cells (16 line counters of the burst table, a free-line counter and their
compares), of which 137 are registers.

Last misses of the final RTL
----------------------------

A sign-off of the layout of ``dc3bdf0`` in the working tree (``make record`` with the groups that carry
the recorded figures, stopped once these showed) passed size, placement, power, slack, constrained and
exceptions, and failed two items:

=========================== ====================================== ===================================
Check                        Miss                                   Fix
=========================== ====================================== ===================================
electrical, slew at ss       ``u_rd_fill.good_data[153]`` D pin,     the ECO stage judges and repairs
                             0.7505 ns against 0.75 ns; the         slew against 0.675 ns, which 14
                             router's extraction read 0.684 ns      pins exceed in the router's view
clocks, clock pin slew at tt 6 registers of ``u_tag_cam`` entry     clock leaves are split past 300 um
                             18, 150.6 ps against 150 ps, on a      (was 400 um)
                             gated leaf of 18 loads over 331 x 49
                             um
=========================== ====================================== ===================================

Not run
-------

The layout of each intermediate RTL was not signed off in full. The equivalence of the intermediate
netlists was proven only inside the sign-off runs that reached it.
