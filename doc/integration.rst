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

The chip balances its own tree against the block's insertion delay, from the
clock pin to the clock pins of the registers and of the SRAM macros. The
figures below come from the clock report of run r21 on the sign-off's SPEF,
over every register and macro clock pin. The SRAM macros have a typical view only, so the delay to
their clock pins at the slow and fast corners is an estimate.

======= ========= =========== ============= =========
Clock   Corner    Latest (ns) Earliest (ns) Skew (ns)
======= ========= =========== ============= =========
clk     ss, func  3.032       2.643         0.389
clk     ss, shift 3.032       2.643         0.389
clk     ff, func  1.186       1.014         0.172
clk     ff, shift 1.186       0.966         0.220
clk_cfg ss, func  2.773       2.632         0.142
clk_cfg ff, func  1.013       0.944         0.069
======= ========= =========== ============= =========

In shift ``clk_cfg`` is held low and its registers take ``clk`` through the
clock mux, so the shift rows of ``clk`` cover them.

Scan
====

The block has eight scan chains, stitched by location during layout. Chain
*n* runs from ``scan_in[n]`` to ``scan_out[n]``. In release 1.2 (run r21) the
chains hold 1,750, 1,751, 1,751, 1,751, 1,750, 1,751, 1,751 and 1,751 flops
(chains 0 to 7, 14,006 in all), as traced in the final netlist by the scan
shift check (``make scan-shift``).

Shift runs at 20 MHz on ``clk`` with ``test_mode`` and ``scan_en`` at 1 and
``clk_cfg`` held low. The configuration registers then take ``clk`` through
the clock mux. The mux's shift input has delay cells so that it follows the
functional input to within half a delay step. The SRAM chip selects are held
inactive while ``scan_en`` is 1, so shifting never reads or writes a macro.
No lockup latch is needed, since every scan flop is clocked by ``clk`` in
shift.

Timing exceptions
=================

============================================ ========= ====================================================
Exception                                    Mode      Reason
============================================ ========= ====================================================
``test_mode`` and ``scan_en`` held at 0      func      functional operation
``test_mode`` and ``scan_en`` held at 1,     shift     scan shift, with the clock mux handing ``clk`` to
``clk_cfg`` held at 0                                  the configuration domain
``rst_n`` and ``rst_cfg_n``: at most 6.0 ns  func      each reset asserts asynchronously and leaves its
from the port, clock latency ignored, no                two-flop synchronizer, so only the assertion's
hold check                                             reach is bounded
the same at 20.0 ns                          shift     the synchronizers are bypassed in shift
============================================ ========= ====================================================

The block has no false path or multicycle path between registers. The
paths between ``clk`` and ``clk_cfg`` are timed as single-cycle paths.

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
track in five (one every 4.6 um, the first 0.46 um from the west die edge) is
kept free of block wiring outside the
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
chip draws. The block requires the chip's met5 straps to run east to west
over it at a pitch of 200 um or less for each net, the VDD and VSS straps
half a pitch apart, each with a via4 on every block strap it crosses. The
IR sign-off feeds the grid at exactly those crossings. On that assumption the
block keeps its own static IR drop within 3% of the supply on each rail,
with 8 mW for each SRAM macro, and run r21 measured 0.49% on VDD (8.8 mV at
``u_ecc_store``). That is the block's share, and the drop on the chip's met5
and above adds to it.

Hand-off views
==============

``make handoff`` builds the views from the ECO database and the final DEF
and GDS of the layout that the sign-off judged, and writes them to
``build/pesaro_wcb/handoff`` (``BUILD/handoff`` when ``BUILD`` is given). The
rules depend only on those three files and on their own scripts, so no layout
stage runs again while they are up to date. The tools that write each view are
listed in the tools README. ``make handoff-check`` repeats the read-back
alone.

================================= ================================================
File                              Contents
================================= ================================================
``pesaro_wcb.gds``                the signed-off layout, cells and macros merged,
                                  pins on the drawing and pin datatypes
``pesaro_wcb.lef``                abstract: outline, pins, supply straps and
                                  obstructions
``pesaro_wcb_ss_100C_1v60.lib``   timing model at the slow corner
``pesaro_wcb_ff_n40C_1v95.lib``   timing model at the fast corner
``pesaro_wcb.v``                  final netlist with the scan chains
``pesaro_wcb_pg.v``               the same netlist with supply connections, for
                                  LVS at the chip
``pesaro_wcb_ss_100C_1v60.spef``  parasitics of the routed block, slow corner
``pesaro_wcb_ff_n40C_1v95.spef``  parasitics of the routed block, fast corner
``pesaro_wcb_func.sdc``           constraints of functional mode
``pesaro_wcb_shift.sdc``          constraints of scan shift
``rule_audit.log``                routed-database audit of the clock layers,
                                  padding, reserved met4 tracks and met5
``clock_report.log``              insertion delay and skew in both modes at both
                                  corners
``pins.rst``                      the pin table below
``readback.log``                  the read-back of the views
``readback.rst``                  the read-back's table of port arcs
================================= ================================================

Abstract
--------

The abstract is written from the final DEF by ``scripts/handoff_lef.py``. It
has the die outline as its size, every signal pin on the layer and at the
place where it is drawn, and the met4 straps of VDD and VSS as the pins of the
two supplies (``USE POWER`` and ``USE GROUND``). ``clk`` and ``clk_cfg`` are
marked ``USE CLOCK``.

li1 and met1 to met4 are obstructed over the whole outline, with these
exceptions:

* each signal pin, with one spacing of its layer around it,
* each supply strap, on met4,
* the northeast keep-out, on every layer,
* on met4, the reserved tracks outside the macro footprints.

The openings on met4 are the block's own routing blockages on the reserved
tracks, widened by one met4 spacing (0.3 um) on every side. Each opening is
therefore 0.9 um wide and centred on its track, and it ends at the macro
edge, so that a chip wire of minimum width on the track keeps its spacing to
the obstruction up to the point where the block's blockage ends. The rule
audit finds no block wire or via on the reserved tracks (``reserved_met4 0``
in run r21). From the layout of run r21 the
abstract has 701 open tracks in 1,785 stretches, 198 VDD and 209 VSS strap
shapes, and no pin, strap or obstruction in the keep-out.

Each signal pin carries the gate area (``ANTENNAGATEAREA``) and diffusion
area (``ANTENNADIFFAREA``) of the cells on its net inside the block, summed
from the cells' LEF, so that the chip's antenna check counts them. The SRAM
LEF has no antenna figures, and the block's own wiring to the pin is not
given as partial metal area. In run r21, 13 inputs reach no cell inside the
block and so carry no gate area: ``cfg_araddr[1:0]``, ``cfg_awaddr[1:0]``,
``cfg_wdata[7:6]`` and ``cfg_wdata[15:9]``.

Timing models
-------------

Each model is written in a session of its own, with only that corner's cell
library loaded, together with the typical views of the SRAMs, the SPEF of that
corner and the functional constraints. The driving cells of ``clk`` and
``clk_cfg`` are left out of those constraints, because the model would count
them into every arc. The data inputs keep theirs (``sky130_fd_sc_hd__buf_4``).
The arcs are taken from the clock pins and include the block's own clock tree,
whose delay the model also gives as clock-tree paths. There is no model of
scan shift.

The model holds neither the clock uncertainty nor the derates of the
constraints (5% on every cell and a further 10% on the SRAMs). The chip must
apply its own uncertainty and derates to the block's arcs as to any cell.
Arcs that pass through a macro rest on its typical model only and are
estimates.

The parasitics are extracted in OpenROAD from the final DEF with the kit's
rules for each corner (maximum for ss, minimum for ff) and the via resistances
that the sign-off sets. On the layout of run r21 both files equal the
sign-off's own SPEF apart from the header lines.

Constraints
-----------

The two SDC files are written by the router from ``constraints/`` on the routed
database, with the clock tree counted as built. They source no other file. The
port budgets are written out in full, each against the clock pin of the
register nearest the mean clock arrival (``-reference_pin``), which the router
picks when it writes the file. The library name is removed from every
``set_driving_cell``, so that one file serves both corners. Unlike the models,
the files keep the driving cells of the clock ports.

Pins
----

The table is written by ``scripts/pin_table.py`` from the routed DEF of run r21
(``make handoff`` writes it again as ``pins.rst``). Positions are the pin
centres along the edge, in die coordinates.

===== ================== ========= ==== ===== ============================
Side  Port               Direction Pins Layer Position along the edge (um)
===== ================== ========= ==== ===== ============================
west  axi_arid[5:0]      input     6    met3  1,014.90 to 1,025.10
west  axi_araddr[31:0]   input     32   met3  1,035.30 to 1,119.62
west  axi_arsize[2:0]    input     3    met3  1,036.66 to 1,042.78
west  axi_arlen[7:0]     input     8    met3  1,052.30 to 1,101.94
west  axi_arready        output    1    met3  1,062.50
west  axi_arvalid        input     1    met3  1,063.18
west  axi_arburst[1:0]   input     2    met3  1,072.70 to 1,077.46
west  axi_rresp[1:0]     output    2    met3  1,152.26 to 1,159.06
west  axi_rlast          output    1    met3  1,154.98
west  axi_rvalid         output    1    met3  1,176.06
west  axi_rready         input     1    met3  1,177.42
west  axi_rdata[127:0]   output    128  met3  1,187.62 to 1,329.06
west  axi_rid[5:0]       output    6    met3  1,196.46 to 1,223.66
west  axi_bvalid         output    1    met3  1,450.78
west  axi_bready         input     1    met3  1,451.46
west  axi_bresp[1:0]     output    2    met3  1,458.26 to 1,458.94
west  axi_bid[5:0]       output    6    met3  1,461.66 to 1,465.06
west  axi_wdata[127:0]   input     128  met3  1,465.74 to 1,552.10
west  axi_wlast          input     1    met3  1,552.78
west  axi_wready         output    1    met3  1,553.46
west  axi_wstrb[15:0]    input     16   met3  1,554.14 to 1,570.46
west  axi_awaddr[31:0]   input     32   met3  1,560.26 to 1,658.18
west  axi_awid[5:0]      input     6    met3  1,560.94 to 1,582.70
west  axi_wvalid         input     1    met3  1,566.38
west  axi_awready        output    1    met3  1,611.26
west  axi_awvalid        input     1    met3  1,613.98
west  axi_awburst[1:0]   input     2    met3  1,631.66 to 1,635.06
west  axi_awsize[2:0]    input     3    met3  1,635.74 to 1,656.14
west  axi_awlen[7:0]     input     8    met3  1,639.14 to 1,657.50
east  sch_rvalid         input     1    met3  465.46
east  sch_rtag[6:0]      input     7    met3  466.14 to 470.22
east  sch_rlast          input     1    met3  470.90
east  sch_rdata[127:0]   input     128  met3  471.58 to 557.94
east  sch_cmd_tag[6:0]   output    7    met3  921.74 to 943.50
east  sch_cmd_write      output    1    met3  1,052.30
east  sch_wlast          output    1    met3  1,089.70
east  sch_wdata[127:0]   output    128  met3  1,091.06 to 1,274.66
east  sch_wvalid         output    1    met3  1,093.78
east  sch_wready         input     1    met3  1,094.46
east  sch_cmd_valid      output    1    met3  1,098.54
east  sch_cmd_ready      input     1    met3  1,099.90
east  sch_wmask[15:0]    output    16   met3  1,106.70 to 1,133.90
east  sch_cmd_addr[22:0] output    23   met3  1,117.58 to 1,180.14
south scan_in[7:0]       input     8    met2  20.47 to 3,202.29
south cfg_araddr[11:0]   input     12   met2  23.23 to 1,561.47
south cfg_awaddr[11:0]   input     12   met2  24.15 to 1,555.49
south cfg_wdata[31:0]    input     32   met2  25.07 to 1,600.57
south scan_en            input     1    met2  1,193.47
south cfg_bresp[1:0]     output    2    met2  1,517.77 to 1,530.65
south cfg_awready        output    1    met2  1,524.67
south cfg_awvalid        input     1    met2  1,525.13
south cfg_wvalid         input     1    met2  1,525.59
south cfg_wready         output    1    met2  1,526.05
south cfg_bvalid         output    1    met2  1,527.89
south cfg_bready         input     1    met2  1,528.35
south cfg_rdata[31:0]    output    32   met2  1,532.03 to 1,610.69
south cfg_arready        output    1    met2  1,534.33
south cfg_rresp[1:0]     output    2    met2  1,536.63 to 1,570.21
south cfg_arvalid        input     1    met2  1,537.09
south cfg_rvalid         output    1    met2  1,537.55
south cfg_rready         input     1    met2  1,538.01
south cfg_wstrb[3:0]     input     4    met2  1,566.99 to 1,596.43
south cfg_irq            output    1    met2  1,611.15
south scan_out[7:0]      output    8    met2  1,619.89 to 1,633.69
south rst_cfg_n          input     1    met2  1,653.93
south rst_n              input     1    met2  1,658.53
south test_mode          input     1    met2  1,659.91
south clk_cfg            input     1    met2  1,660.37
south clk                input     1    met2  1,728.91
===== ================== ========= ==== ===== ============================

====== ====== ====== =====
Supply Use    Shapes Layer
====== ====== ====== =====
VDD    power  198    met4
VSS    ground 209    met4
====== ====== ====== =====

Read-back
---------

The read-back loads each view once with the tool that a chip team would use.
The abstract and each model go into OpenROAD's timer around a one-instance
wrapper, and the GDS goes into KLayout. Its log is ``readback.log`` and its
table ``readback.rst``. The sampled ports are, for each interface, the inputs
with the least setup and hold slack and the outputs with the latest and the
earliest arrival, in the session that wrote the model.

The table compares each arc with the block's own timing at the port in the
same session. For an input this is the capture period less the latest arrival
that meets setup, and the earliest arrival that meets hold. For an output it
is the arrival at the port. The figures are from the layout of run r21, over
the sampled ports of each interface and 24 arcs at each corner.

============ ====================== ================== ==========================================
Corner       Arc                    Liberty - block    Cause
============ ====================== ================== ==========================================
ss_100C_1v60 setup                  -0.420 to -0.423   clock uncertainty of 0.4 ns and the 5%
                                                       derate, which the model leaves out
ss_100C_1v60 hold                   -0.029 to -0.032   hold uncertainty of 0.05 ns, partly
                                                       offset by the derate
ss_100C_1v60 clock to output, late  -0.183 to -0.283   late derate: each arc is the block's
                                                       figure divided by 1.05
ss_100C_1v60 clock to output, early +0.170 to +0.272   early derate: each arc is the block's
                                                       figure divided by 0.95
ff_n40C_1v95 setup                  -0.405 to -0.408   as at ss
ff_n40C_1v95 hold                   -0.041 to -0.045   as at ss
ff_n40C_1v95 clock to output, late  -0.067 to -0.102   as at ss
ff_n40C_1v95 clock to output, early +0.062 to +0.099   as at ss
============ ====================== ================== ==========================================

With the clock ports' driving cells of the constraints, the block's arrivals
at the sampled ``axi_*`` and ``sch_*`` outputs are 0.198 to 0.219 ns later at
ss and 0.076 to 0.085 ns later at ff, and those at ``cfg_*`` outputs 0.035 to
0.039 and 0.011 to 0.013 ns later (run r21). That is the delay that the models leave to the
chip's own clock driver. The slow and fast models give different
clock-to-output arcs, for example 5.513 and 2.008 ns at ``axi_rdata[110]``.

With an ideal clock at the block's clock pins, OpenROAD's timer moves the
launch of each output earlier by the model's clock-tree delay, the late delay
for late paths and the early delay for early paths. At ``axi_rdata[110]``, for
example, the late arrival at ss became 2.832 ns where the arc was 5.513 ns on
the layout of run r21.
The chip's ideal clock then stands for the clock at the block's registers.
The read-back did not time the model under a propagated chip clock.

In KLayout the GDS has one top cell, ``pesaro_wcb``, of 3,222.76 x 2,023.68 um
with its corner at the origin. In the keep-out it holds no shape on any
drawing, pin, label or cut layer. It does hold markers that no mask is made
from: the outline on ``prBoundary``, the routing blockages on the blockage
datatype 10 of li1 and met1 to met5 (34 of them reserved-track blockages on
met4), and the placement blockage on layer 14/0, which is not in the kit's
layer map. The hand-off keeps the GDS as the sign-off judged it, markers
included, and the chip may drop them.

These were not read back: the netlists (no LVS was run against the GDS), the
SPEF and SDC files (no timing run at the chip), and the abstract in a router.
