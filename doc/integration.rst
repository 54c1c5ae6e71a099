==============================
Pesaro-WCB integration notes
==============================

Pesaro-WCB is a hard block of 3,222.76 x 2,023.68 um that joins the SoC
fabric (AXI4, west edge) to the DRAM scheduler of the DDR3L controller (east
edge), with its AXI4-Lite configuration port, error interrupt, clocks, resets
and test pins on the south edge. These notes give what the chip must provide
around it. The port behaviour is in the Pesaro-WCB interface, and the outline,
grid and budgets in the Pesaro-WCB specification.

Clocks
======

``clk`` runs at 75 MHz and ``clk_cfg`` at 37.5 MHz. ``clk_cfg`` is divided from
``clk`` outside the block and is synchronous to it, with each rising edge of
``clk_cfg`` on a rising edge of ``clk``. The block has no synchronizer between
the two, and paths between them are timed as single-cycle paths of 13.333 ns.
The constraints take the two clocks as in phase at the block's pins. The chip
must deliver them so, and any offset left by the divider and the chip's clock
tree is taken from the slack of the crossing paths, which placed timing
reports.

In scan shift both clock domains run from ``clk`` at 20 MHz, selected by
``test_mode``. ``test_mode`` and ``scan_en`` must be held at 0 in functional
operation.

Resets
======

``rst_n`` resets the ``clk`` domain and ``rst_cfg_n`` the ``clk_cfg`` domain.
Both are active low and may be asserted at any time and in any order. The
minimum low times are 16 ``clk`` cycles for ``rst_n`` and 8 ``clk_cfg`` cycles
for ``rst_cfg_n``, and both clocks must run throughout either reset.

The fabric master side of the AXI4 port and the DRAM scheduler must be reset
whenever ``rst_n`` is asserted, and held in reset at least as long, because a
line write or a burst cut in half cannot be resumed. The AXI4-Lite master
must likewise be reset with ``rst_cfg_n``, or have no transfer in progress
when it is asserted, because a transfer in flight is dropped without a
response.

A core reset discards buffered writes and dirty check bytes. After ``rst_n``
without a completed flush, every line written since the last completed flush
is undefined in DRAM until it is fully rewritten. Before a planned core reset,
software should stop writing, write ``CTRL.FLUSH`` and wait for
``STATUS.FLUSH_BUSY`` to read 0.

DRAM scheduler
==============

The scheduler must meet these obligations, whose exact protocol is given in
the Pesaro-WCB interface, DRAM scheduler interface:

* commands to one line address complete in the order in which they were
  accepted,
* the data of a read includes every write to that line accepted earlier,
* every write command is followed by four data beats, taken in command order,
* every read returns four beats in four consecutive cycles, beat 0 first,
  and returns of different reads are not interleaved,
* the tag of each read is returned with its data, and up to 81 reads can be
  outstanding (tags 0 to 80),
* the scheduler is reset with ``rst_n``.

The block writes data lines whole. It writes ECC lines with byte masks, so the
scheduler must support masked writes in the ECC region. Reads of different
lines may complete in any order.

Physical integration
====================

Outline and keep-out
--------------------

The 150 x 150 um area at the northeast corner of the block holds no block
shape on any layer and is left for the chip's process-monitor ring
oscillators.

Routing over the block
----------------------

The block routes signals on met1 to met4 and draws nothing on met5. One met4
track in five (one every 4.6 um) is kept free of block wiring outside the
macro footprints, and the chip may route on those tracks across the block.
The abstract LEF leaves them free of obstruction. Inside a macro footprint the
macro's own met4 fills those tracks, no chip wire can pass, and the block's
only wiring there is via3 access onto the macro's pins and the supply straps
laid on the macro's own ring sides. Some SRAM pins sit on a reserved track at
the macro edge, so a chip wire on a reserved track must stop one met4 spacing
(0.3 um) short of a macro, as the block's own blockages do. The chip can route
freely over the block on met5 apart from the via4 landings on the supply
straps.

Power
-----

The supply pins are the block's met4 straps of VDD and VSS, 1.6 um wide, each
net every 46 um and the two 23 um apart, running north to south outside the
macro footprints. Further strap pairs lie on the east ring sides of each
macro. The chip's met5 grid lands on them through via4, which the
chip draws. For the block's IR analysis the chip's met5 straps are assumed to
run east to west at a pitch of 50 um for each net. The block keeps its own
static IR drop within 3% of the supply on each rail, with 8 mW for each SRAM
macro. That is the block's share, and the drop on the chip's met5 and above
adds to it.

Hand-off views
==============

The Makefile builds these views from the routed database:

================= =========================================================
View              Contents
================= =========================================================
GDS               full layout, macros merged
abstract LEF      outline, pins, supply straps, obstructions on met1 to met4
                  with the reserved met4 tracks left open
Liberty           timing model of the block at the ss and ff corners
netlist           final Verilog netlist, with scan chains
SPEF              parasitics of the routed block
SDC               constraints by mode (``func`` and ``shift``)
rule audit        report of the routed-database audit of the clock layers,
                  padding, reserved met4 tracks and met5
================= =========================================================

Timing that involves the SRAM macros rests on their typical model only, so the
arcs of the Liberty model and the timing reports that pass through a macro are
estimates.
