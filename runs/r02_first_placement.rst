r02: first placement of the RTL
===============================

The first landing of the full RTL gave 69,552 cells, 14,102 of them registers, against the specification's
estimate of 37,000 and 10,500. Placement ran from the synthesized netlist through scan stitching, repair
and detailed placement at the slow corner with ideal clocks.

Cause
-----

Global placement left the clock missed by 1.75 ns, mostly on deep read-ordering logic. After repair the
design met timing within 5 ps, but one SRAM address pin kept a slew over the limit, because timing repair
had run after the last design repair::

    Pin                                    Limit    Slew   Slack
    u_ecc_store.u_macro/addr0[5]            0.75    0.90   -0.15 (VIOLATED)

Fix
---

A second design repair now follows timing repair and legalization (see r04).

================================== ================== ===============
Figure                             Global placement   Detailed
================================== ================== ===============
worst setup slack (ns)             -1.75              -0.005
total negative slack (ns)          -384.19            -0.02
worst hold slack, ideal (ns)       0.17               0.17
slew violations                    not judged         1
================================== ================== ===============

Unchecked: hold at the fast corner and every figure after the clock tree.
