r06: clock trunk
================

This run replaced the tree builder's trunk with a planned one. The netlist is that of r05 at ``WB_LINES``
40 (64,804 cells before the tree), placed again with the padding set in every stage that legalizes. The
tree is built in ``flow/clock_trunk.tcl`` and balanced in ``flow/clock_balance.tcl``.

Cause
-----

The trial tree of r05 missed the insertion limit because of its depth, not its wire. The tree builder
made 10 to 12 levels from the pin to the registers, and at ss_100C_1v60 each clkbuf_16 costs 0.3 to
0.45 ns almost whatever it drives. A first planned trunk of clkbuf_16 with repeaters every 600 um showed
the same, with about 5 ps on each wire and 0.32 to 0.45 ns in each cell::

    clk_trunk_root     in 0.076 out 0.404
    clk_trunk_rise     in 0.410 out 0.767
    clk_trunk_centre   in 0.773 out 1.227
    ...
    clk_trunk_tap_0000 in 2.874 out 3.189

Below each tap the builder then added four clkbuf_16 stages of its own (a root buffer and three levels,
with leaves of about eight registers), another 1.5 ns. Gated branches arrived up to 1.2 ns after the
rest, because each gate and its own tree sat under a tap.

Fix
---

The tree is laid by script:

- a root inverter by the pin, a second at the mouth of the macro gap and a third at the centre of the
  channel;
- an H-tree of clkinv_16 over the channel in five halvings, so that eight inverters stand between the
  pin and each of the 32 taps, with the cells of each level at the point where their branches part;
- sinks assigned to taps with a load cap of 1.1 times an even share (at most 413 sinks), the sinks with
  the most to lose choosing first, and each tap moved to the middle of its sinks, in three rounds;
- one level of clkbuf_16 leaf buffers over groups of at most 20 registers and 400 um, and a leaf buffer
  of its own for each macro clock pin;
- the 40 clock gates on a branch of their own from the rise, through five group buffers, with the gates
  sized to sdlclkp_4 and leaf buffers behind each;
- the configuration clock through the clock mux, a head buffer and leaf buffers, with a delay chain
  ahead of each mux input.

The tree builder's own leaves under these taps added one or two levels (about 0.5 ns) to every register,
so it is not used. The gate branch, the configuration clock and each early leaf then get clkbuf_2 delay
cells until they lie within 0.25 ns of the latest tap leaf, on the placement estimate.

Results
-------

The figures are at ss_100C_1v60 in mode ``func`` on the placement estimate, with the constraints'
derates.

=================================== ================= ==================== ====================
Figure                              r05 trial tree    inverter trunk,      cells at the
                                                      cells at the middle  split points
=================================== ================= ==================== ====================
latest tap leaf (ns)                not built         3.45                 2.98
insertion (ns)                      4.55              3.37                 see r07
skew over clk and clk_cfg (ns)      0.43 (builder's)  0.25                 see r07
clock cells                         2,073             1,566                see r07
=================================== ================= ==================== ====================

A trial in between balanced the tree on an extraction of a trial route instead of the estimate, and the
figures it read were wrong: r07 tells why, and what the sign-off measured on that tree.

Unchecked: the fast corner was not used for balancing, and the tree builder's own balancing against
these taps was not tried with a limit on skew.
