r07: first routes and the first whole sign-off
=============================================

This run took the placed design of r06 through global and detailed routing, antenna repair, fill and the
GDS merge, and through the first whole sign-off (``build/signoff/pd_full1``). It also found two faults of
measurement that had misled the first clock trees.

Global route
------------

With 20, 10, 5 and 5% of met1 to met4 held back, the first global route left 7 gcell edges over their
adjusted capacity after repair, all in the channel above the tag CAM (x = 870 to 1,080 um, y = 1,190 to
1,455 um), and with 30% on each layer r05 had left 2,242. Holding back 10 and 5% on met1 and met2 and
none on met3 and met4 cleared it, with setup at +0.44 ns on global routes:

============================== ============= ============= ============= =============
Layer adjustment (met1 to 4)   0.3 (r05)     0.2/0.1/      0.15/0.1/     0.1/0.05/0/0
                                             0.05/0.05     0.05/0.05
============================== ============= ============= ============= =============
overflow after repair (edges)  2,242         7             8             0
worst setup slack (ns)         -0.37         0.52          0.52          0.44
============================== ============= ============= ============= =============

Later layouts of this run read one edge over its adjusted capacity, with free tracks left on it.

Detailed route
--------------

Every marker that the router leaves lies at an SRAM edge. The first route left 320: shorts and spacing
of via3 landings against the macros' met3 ring just inside the edge (the ring runs 0.62 to 0.76 um in),
access wires on met4 against the blockages of the reserved tracks, and 2 nm slivers where the supply
straps carried over the macros touched the obstruction beside the ring ends. The run-time LEF now keeps
only the outer 0.3 um of each met4 signal pin on the top and bottom edges, and opens the ring ends one
spacing wider than the ring side; the count fell to 229 and then 169. What is left sits at pins that lie
within about 0.8 um of a reserved track, where a met4 wire from outside would lie on the track and a
via3 inside the edge meets the macro's met3 ring. The sign-off's checker counted 211 such markers, and
the rule audit 64 shapes on reserved tracks, all at these pins.

The clock trunk first routed partly on met1 and met2 (937 shapes away from pins), because
``set_routing_layers -clock`` leaves out the nets that end on the clock gates. A routing hook now holds
every trunk net of the clock network to met3 and met4, and the audit reads no clock fault.

Antennas
--------

The router's own cure and the repair on global routes left 1,040 nets over their ratio, mostly long met3
runs over the side-area limit of 400 (``axi_araddr[11]`` read 2,217). One round of diode repair on the
routed wires and a second detailed route brought that to 5, so the route stage now repeats that round up
to three times.

Measurement
-----------

Two faults of measurement misled the first clock trees. An extraction reaches the timer only as a SPEF
that is read back, in OpenROAD and in the router alike, and a SPEF is read with its own divider. Timing
that used the extraction directly saw the clock tree without its wires, and read the sign-off's SPEF
without the divider saw it only in part. The tree of r06 that was balanced on such an extraction took
only 37 delay cells, and on the sign-off's own SPEF it read:

=================================== ======================= =======================
Figure (ss_100C_1v60, func)         extraction not read     sign-off's SPEF
                                    back (wrong)
=================================== ======================= =======================
insertion, clk (ns)                 1.613                   3.815
skew over clk and clk_cfg (ns)      0.368                   1.957
=================================== ======================= =======================

The clock report now reads a SPEF with its divider, and writes and reads back its own extraction.
Balancing went back to the placement estimate, which the sign-off's SPEF confirms to within about
0.3 ns.

Whole sign-off
--------------

The whole sign-off ran on this layout (``pd_full1``). Its failing items and their causes are listed in
r08 with those of the next layout.
