r10: SRAM pin access, input antennas, tap twins and the ECO stage
==================================================================

Run r09 left four causes open: router markers and reserved-track shapes at SRAM pins, antenna nets on
SRAM inputs, one slow clock tap, and a met1 short that the router left. This run fixed them in trial
layouts (``x1`` to ``x7``, each built from synthesis to GDS in its own folder) and then ran the whole
sign-off from a clean checkout of commit ``233da07`` (``pd_full3``).

Causes and fixes
----------------

SRAM pins. A reserved met4 track falls on about one met4 edge pin in ten at any macro offset, so no
placement clears them (DR-11). A via3 inside the macro is the only clean way onto such a pin, and the
run-time LEF blocked it: its met3 obstruction starts 0.62 um from the top and bottom edges, while the
macros' own met3 (read from their GDS) starts at the outer supply ring, 1.36 um in. With the obstruction
clipped to the ring, the pins kept at full length, the ring-end holes widened to the met4 spacing of a
wide shape (0.4 um) and the reserved-track blockages stopped one met4 spacing short of the macros, the
router puts every access to such a pin inside the footprint.

SRAM inputs. An SRAM input has 0.06 um2 of gate. Diodes at the nearest row site served the pins on the
macros' side edges, but the sign-off credited no diode to a top-edge pin whose net ran 34 um on met4
(``din0[30]`` of ``u_wb_data2``, ratio 771 against 400, where the router's own check counted 4,582 as
allowed). Each SRAM input but the clocks and tie-offs now has a buffer of its own at the nearest row site
(502 buffers).

Clock tap. A tap whose leaf buffers see more than 0.4 ns of slew by the placement estimate gets a twin
inverter on its input, which takes the half of the leaves farther away. A first version that split every
tap over 24 leaves put 27 twins on the level above and made the latest tap leaf 0.37 ns later; the slew
bound split 10 taps and made it 0.21 ns earlier.

ECO stage. ``make eco`` runs between routing and GDS. It repairs setup, hold, slew and load only where
they are missed, routes again every net that a router marker names (the cure for the short of r09),
repeats the antenna repair, and writes the database through unchanged when nothing is left. Run on the
routed database of r09, it routed the 121 nets of the 174 markers again in about a minute: the met1 short
of r09 was gone, but another short took its place and 206 markers remained at the SRAM pins, so the
stage stopped at its closing extraction (RCX-0577). On the layouts of this run it found nothing to
repair. ``tests/cases/eco_bad.sh`` shows it stop on an unrouted database, a missing SPEF file and a
marker report that names an unknown net.

Results
-------

=============================== ============ ============ ============ ============ ============
Figure                          r09          x1           x5           pd_full3     x7
=============================== ============ ============ ============ ============ ============
pin access fix                  no           yes          yes          yes          yes
tap twins                       none         24 leaves    0.4 ns slew  0.4 ns slew  0.4 ns slew
SRAM input protection           none         none         side diodes  side diodes  buffers
router markers                  174          59           0            0            0
antenna nets, flow / sign-off   5 / 5        2 / -        0 / -        0 / 1        0 / 0
reserved met4 shapes (audit)    59           0            0            0            0
latest tap leaf, estimate (ns)  3.133        3.505        2.920        2.920        -
setup, sign-off (ns)            +0.420       -            -            +0.335       pass
hold, sign-off (ns)             +0.080       -            -            +0.031       pass
clock report at ss (ns)         3.518/0.625  -            -            3.197/0.433  -
=============================== ============ ============ ============ ============ ============

The clock report gives insertion and skew over every register and macro clock pin, worst of both modes.
The audit's clock-layer rule counted 3 to 12 met2 stubs on trunk nets up to 2.4 um from their pins, which
is how the router climbs from a pin on met1 to a free met3 track; the rule now takes one row height
(2.72 um) from a pin as pin access, and the specification says so.

``pd_full3`` ended in SIGNOFF FAIL with 28 checks passed and one failed, the antenna net above. DRC, LVS,
routing, clocks, electrical, timing in both modes and corners, IR drop and power passed, and so did the
project's scan shift, four-state check, clock report, rule audit and floorplan check. ``x7`` was judged
by the sign-off's antenna, routing, parasitics, slack, electrical and clock checks only (``x7_check``);
the whole sign-off of that flow is run r11.
