r01: macro rings on the stand-in netlist
========================================

The flow was brought up on a stand-in netlist of 5,951 cells with the block's ports, the ten wrapper
instances under their final names and about 2,600 registers. The run decided how the macros' supply rings
join the block grid.

Cause
-----

A macro grid over each SRAM, with one strap pair on its east ring sides, gave no shapes at all, and the
core straps stopped at every macro edge, so each macro was cut off from both supplies::

    [WARNING PDN-0232] The grid "sky130_sram_1kbyte_1rw1r_32x256_8 - u_wb_be.u_macro" (Instance) does not contain any shapes or vias.
    [WARNING PSM-9098] Cut off from the main part of net VDD: 10 part(s) with 0 cell and 10 block pins.

A first attempt without the row cut at the keep-out also put tap cells inside the 150 um keep-out, and
the grid generator filled the macro gaps with straps of its own, two of which lay on reserved met4 tracks.

Fix
---

Each macro now gets a strap pair in the core grid in line with its east ring sides, and the flow draws
the same pair over the macro itself on the ring sides, through the ring ends that the run-time LEF opens.
Rows are cut across each macro gap and at the keep-out, so no rail needs a strap there.

========================================== ============ ===========
Figure                                     Before       After
========================================== ============ ===========
macros joined to VDD and VSS               0 of 10      10 of 10
tap cells in the keep-out                  some         0
supply shapes on reserved met4 tracks      2            0
========================================== ============ ===========

Unchecked: the opened ring ends were compared with the macro GDS on met4 only.
