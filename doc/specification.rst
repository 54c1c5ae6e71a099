==========================
Pesaro-WCB specification
==========================

Pesaro-WCB is the write-combining front end of the SoC's DDR3L controller. It
takes AXI4 traffic from the fabric, merges writes into 64-byte lines, adds
SEC-DED check bytes kept in a reserved eighth of DRAM, and hands line commands
to the DRAM scheduler. Reads are answered from the write buffer when every
requested byte is there, and otherwise from DRAM after correction, in ID order
through a read buffer. The block is one hard macro (top module
``pesaro_wcb``) in sky130hd with about 37,000 standard cells and ten SRAM
macros, closed at 75 MHz.

The behaviour at the ports and registers, including every case where requests
meet, is given in the Pesaro-WCB interface. This document describes how the
block produces it and how it is laid out.

Design overview
===============

The scheduler drives a 16-bit DDR3L-800 device, so one 128-bit beat per 75 MHz
cycle covers its sustained rate. Every write command is a whole line of four
beats. Partial lines are completed by read-modify-write before they are
written, so DRAM never sees a masked data write, and each 64-bit word is
always written together with its check byte.

Write beats from AXI4 are split into line beats and merged into a write
buffer of ``WB_LINES`` entries. A flop-based tag CAM holds the line address of
every entry. An entry is closed when it is full, when free entries run low,
when it has been idle too long, or on a flush. A closed entry is written to
DRAM, directly when full and by read-modify-write otherwise. While it is
written, its line address stands in a 16-entry hazard table, which holds
back later writes and DRAM reads of the line.

Check bytes for eight data lines form one 64-byte ECC line. A 32-line ECC
cache keeps them on chip, fills lines from DRAM when a read needs them and
writes dirty lines back. Reads look up the tag CAM. A full hit is copied from
the write buffer, and other reads go to DRAM, are corrected, and take any
buffered bytes of the line. Every read line passes through a 64-line read
buffer, from which the R channel returns bursts in ID order.

Parameters
----------

=============== ===== =============================================
Parameter       Value Meaning
=============== ===== =============================================
``WB_LINES``    40    write-buffer entries, 40 to 64 allowed
``RB_LINES``    64    read-buffer lines
``HZ_ENTRIES``  16    hazard-table entries
``EC_LINES``    32    ECC cache lines
``LINE_AW``     23    line address bits
``TAG_W``       7     scheduler read tag bits
=============== ===== =============================================

``WB_LINES`` is the sizing parameter. It is set after the first synthesis to
the value that comes nearest to 37,000 cells. Throughput does not depend on
it. The first synthesis gave 69,971 cells (14,615 registers) at 64 entries and
65,316 cells (13,751 registers) at 40, so ``WB_LINES`` is 40. Even at 40 the
block is about 1.8 times the 37,000-cell estimate of the requirements. The
tag CAM, the ECC cache with its two 512-bit line registers, the 64 read-buffer
line records and the 64 read contexts of the return path hold most of the
cells.

Address map
===========

The block serves one x16 4 Gb DDR3L device of 512 MB. The lower 448 MB hold
data, and the top 64 MB, from 0x1C00_0000, hold check bytes and cannot be
reached from AXI4. The check byte of the 64-bit word at byte address A is at
0x1C00_0000 + (A >> 3), so one ECC line covers the eight data lines that share
A[28:9]. Data line L has ECC line 0x70_0000 + L[22:3] and sub-block L[2:0]
within it. The field layout at the scheduler interface is given in the
Pesaro-WCB interface, Line addresses.

The ECC cache is fully associative. Each of its lines has a 20-bit tag (the
ECC line address less its fixed upper bits), eight sub-blocks with a valid and
a dirty bit each, and a pin count.

Units
=====

=================== ===================================================== ===========================
Unit                Function                                              State
=================== ===================================================== ===========================
``wcb_axi_wr``      AW and W skid buffers, split of INCR, WRAP and        AW queue, B queue
                    narrow bursts into line beats, B responses in order
``wcb_merge``       write beat pipeline: hazard check, tag lookup with    pipeline registers
                    allocate or update, data and byte-enable writes
``wcb_tag_cam``     per entry: line address, state, beat-written and      flops, one clock gate
                    beat-full bits, pin count, age                        per entry
``wcb_hazard``      one entry per line under eviction, matched against    flops
                    every new request in one cycle
``wcb_evict``       victim choice, full-line writes, read-modify-write,   small
                    check-byte generation
``wcb_ecc_enc``     Hsiao (72,64) encoder                                 none
``wcb_ecc_dec``     Hsiao (72,64) decoder and corrector                   none
``wcb_ecc_cache``   32-line check-byte cache, fills and write-backs       tags and two 512-bit line
                    through two line registers                            registers in flops, data
                                                                          in ``u_ecc_store``
``wcb_axi_rd``      AR skid buffer, burst split, hazard check, lookup,    AR queue
                    full-hit and partial-hit decision
``wcb_rd_fill``     scheduler read return, correction, merge of buffered  pipeline registers
                    bytes, read-buffer writes
``wcb_rd_order``    read-buffer line allocation, same-ID order, R channel 64 line records
``wcb_sched_if``    command arbitration between data writes, ECC          small
                    write-backs, reads, ECC fills and read-modify-write
                    reads, write data multiplexer
``wcb_err_collect`` saturating counts of uncollected errors and the       flops, ``clk``
                    first error's log fields
``wcb_csr``         AXI4-Lite slave, configuration, counters, log,        flops, ``clk_cfg``
                    interrupt
=================== ===================================================== ===========================

SRAMs, clock gates, the test clock multiplexer and reset synchronizers sit
behind the wrappers ``wcb_sram_256x32``, ``wcb_sram_512x32``,
``wcb_clock_gate``, ``wcb_clock_mux`` and ``wcb_reset_sync``.

Memories
========

Every macro is a sky130 OpenRAM 1rw1r macro used with both ports. Port 0 only
writes and port 1 only reads.

================== ================================== ===================================== ===================
Instance           Macro                              Contents                              Row
================== ================================== ===================================== ===================
``u_wb_data0..3``  sky130_sram_1kbyte_1rw1r_32x256_8  write-buffer data, 32 bits each,      entry x 4 + beat
                                                      bytes 4i to 4i+3 of each beat in
                                                      ``u_wb_data{i}``
``u_wb_be``        sky130_sram_1kbyte_1rw1r_32x256_8  byte enables of each buffered beat,   entry x 4 + beat
                                                      bits 15 to 0
``u_rb_data0..3``  sky130_sram_1kbyte_1rw1r_32x256_8  read buffer, 64 lines                 line x 4 + beat
``u_ecc_store``    sky130_sram_2kbyte_1rw1r_32x512_8  check bytes, 32 lines of 64 bytes     line x 16 + word
================== ================================== ===================================== ===================

With ``WB_LINES`` below 64 the write-buffer rows from ``WB_LINES`` x 4 up are
not used. In ``u_ecc_store``, sub-block k of a line is words 2k and 2k+1.

The wrapper presents the port 1 address to the macro, which samples it on a
rising edge. The macro drives its read data after the following falling edge,
and a register inside the wrapper captures it on the next rising edge with no
logic in front. Read data is therefore available two cycles after the cycle in
which the address was driven. A port 0 write is sampled on a rising edge and
done within that cycle.

A row is never read on port 1 in the cycle in which port 0 writes it, because
the macro does not define the result. The row addresses of the two ports are
compared, and one side is held for a cycle.

Byte enables
------------

The data macros merge bytes under their write mask, so a write beat needs no
read of old data. The byte enables are merged by read, OR and write on
``u_wb_be``. The row is known at the end of W2, the old enables are registered
at the end of W3, and the merged row is written at the end of W4. Two
forwarding registers cover the two merges still in flight, so beats to rows
r, s and r in consecutive cycles see each other. Each entry has a beat-written
flop for each beat, cleared on allocation, and a beat whose flop is clear
reads its old enables as zero, because the row still holds the enables of the
entry's previous line.

Write pipeline
==============

One line beat enters per cycle.

===== ====================================================================
Stage Work
===== ====================================================================
W1    The beat is registered with its line address, and its line is
      checked against the hazard table.
W2    The line address is compared with every tag. A hit updates the
      entry. A miss allocates the free entry chosen in the cycle before.
      The beat-written and beat-full bits are updated.
W3    The data is written on port 0 of ``u_wb_data0..3`` under the
      strobes, and the old enables are read from ``u_wb_be``.
W4    The merged enables are written to ``u_wb_be``.
===== ====================================================================

The next free entry is chosen from the free vector with the current choice
masked out, so two allocations in consecutive cycles never take one entry.
The tag lookup with allocate or update is one cycle, so back-to-back beats to
one line merge. The hazard check is also one cycle, and it sees entries
inserted in the same cycle. A burst's B response is queued once its last beat
has passed W2.

Eviction
========

A victim is one of the following:

* a full entry, at once,
* the oldest open entry while fewer than ``EVICT.LOW_WATER`` entries are free,
* an open entry not written for ``EVICT.IDLE_TIMEOUT`` cycles,
* every entry, during a flush.

Closing an entry and inserting its line into the hazard table happen in the
same cycle. An entry is not closed while its line is in W1 to W4, R1 or R2,
or while a DRAM read of its line is outstanding.

A full entry is read out on port 1 in four cycles. Each beat's two words are
encoded, the line goes to the scheduler as one write command and four beats,
and its eight check bytes are written into its sub-block of the ECC cache,
which becomes valid and dirty.

A partial entry is first read from DRAM (tag 64 plus its hazard entry). The
returned words are corrected and placed under the inverse of the entry's byte
enables, so buffered bytes win. The line is then encoded and written like a
full entry. A word with an uncorrectable error that the buffered bytes do not
fully cover keeps its error. It is written with poisoned check bytes (the
good check bytes with bits 0 and 1 inverted, which decodes as a double error),
and it is logged as POISON.

A closed entry serves full hits until the scheduler accepts the last beat of
its line write. When the last beat of a burst completes the line, the line
write's last beat is not presented before the fourth cycle after the burst's B
response is first presented, so a master that reads the line back at once
after B still gets a full hit. From then on, new reads of the line wait for the hazard entry
instead of pinning the buffer entry. The buffer entry is freed and its hazard
entry released in the same cycle, once the last beat has been accepted, the
check bytes are in the ECC cache and no pin remains. A write waiting on the
hazard entry therefore never finds its line still held by a closed entry at
W2.

ECC
===

The code is Hsiao (72,64) SEC-DED over each 64-bit word, with word j of a line
at bytes 8j to 8j+7. ``CTRL.ECC_CHECK`` turns checking off for debug. Check
bytes are written in both settings.

The ECC line store ``u_ecc_store`` moves 32 bits a cycle on each port, while
an ECC line crosses the scheduler interface as four 128-bit beats. A 512-bit
fill register takes a returning ECC line in four cycles and writes it into the
store in sixteen, skipping sub-blocks that are already valid. Only one fill is
in flight, with tag 80. A 512-bit write-back register is loaded by sixteen
port 1 reads while data lines go out, and then sends its four beats back to
back with the mask set on the dirty sub-blocks. A line that becomes fully
dirty is written back at once. A fill of an ECC line is not offered until any
pending write-back of that line has been fully accepted, so a fill cannot
overtake the write-back.

A read that needs DRAM pins its ECC line from its read command until its data
has returned, filling the sub-block first if it is not valid. A pinned ECC
line is never replaced, and the replacement writes a dirty victim back before
the line is reused.

Write throughput
----------------

A stream of full lines needs no ECC fill, because each line supplies its whole
sub-block. After eight data lines the ECC line is fully dirty and is written
back, so the scheduler's write data channel carries 32 data beats and 4 ECC
beats in 36 cycles:

* 32 / 36 = 888.9 data beats per 1000 cycles, against a goal of 888,
* 16 bytes x 75 MHz x 32 / 36 = 1.07 GB/s.

The margin is 0.1%, so the write data channel must not idle for a single
cycle in steady state. The sixteen port 1 reads that load the write-back
register and the sixteen port 0 writes of check bytes fit in the same 36
cycles.

Read pipeline
=============

===== ====================================================================
Stage Work
===== ====================================================================
R1    The line request of the burst is registered, and its line is checked
      against the hazard table.
R2    The line address is compared with every tag, closed entries
      included, and the line is classified as a full hit, a partial hit or
      a miss. A full hit drives the port 1 address of ``u_wb_data0..3``.
===== ====================================================================

Every line of a burst takes one read-buffer line, which also gives the tag of
its DRAM read. A read waits for a free read-buffer line before R1, so a read
held up by RREADY never holds a line in R1 or R2.

A full hit reads its beats from the write buffer and copies them into its
read-buffer line, and its first beat also goes straight to the R channel. It
takes port 1 of ``u_wb_data0..3`` ahead of an eviction's read-out, so the
latency bound holds while entries are written to DRAM. The entry is pinned
until the beats have been copied, and no pin waits on RREADY. A full hit is
held before it reads the buffer while an older partial hit with the
same ID on that entry has not merged its buffered bytes, so that same-ID
reads never see a new value and then an old one. The first beat meets the
six-cycle limit as follows.

===== =================================================================
Cycle Full hit, uncontended
===== =================================================================
0     AR handshake into the skid buffer
1     R1
2     R2, port 1 address to ``u_wb_data0..3``
3     macro read, data after the falling edge
4     wrapper capture register
5     R output register, RVALID high
6     spare
===== =================================================================

A partial hit pins its entry and reads the line from DRAM. The returned data
is corrected with check bytes from the ECC cache, the entry's buffered bytes
are read on port 1 and placed over it under their byte enables, and the
result is written into the read-buffer line. A miss reads DRAM and is
corrected in the same way without the merge. A read that needs DRAM while its
line is under eviction waits until the hazard entry is released.

``wcb_rd_order`` keeps a record for each read-buffer line and returns bursts
in AR order within each ID. A burst is sent from its first beat to its RLAST
without a beat of another burst in between.

A read return whose tag is not outstanding is dropped and logged as STRAY.

Ordering rules
==============

These rules keep data and check bytes consistent. The line protocol and the
W2 and R2 pipeline are checked by two Murphi models (``make model``) at 2
buffer entries, 2 hazard entries and 2 lines. No model result is recorded in
this document yet.

1. A write that passed the hazard check never finds its line closed at W2.
2. A later write to a line under eviction, or a read of it that needs DRAM,
   waits until its hazard entry is released. A full hit on a closed entry
   does not wait, until the last beat of the line write has been accepted.
3. A pinned entry is not freed or reused, and a pin never waits on RREADY. The
   buffer entry is freed and the hazard entry released in the same cycle.
4. An entry is not closed while a DRAM read of its line is outstanding, so
   returned data always matches the check bytes in the ECC cache. A pinned
   ECC line is never replaced.
5. A fill of an ECC line is not offered while a write-back of that line has
   a command or beat not yet accepted.
6. The scheduler completes commands to one line in acceptance order, and its
   read data includes every write that it accepted earlier. Commands to
   different lines may complete in any order.
7. A write's B response is sent once all its beats have merged, so a read
   issued after the response sees the write.
8. A full hit waits while an older partial hit with the same ID on that entry
   has not merged.
9. Port 0 and port 1 of a macro never address one row in the same cycle.

Flush
=====

A flush closes every entry, keeps closing entries allocated while it runs,
and then writes back every dirty ECC line. It completes when the write buffer
is empty, no ECC line is dirty or being written back, and the scheduler has
accepted every write command and beat. The request and its completion cross
between the clocks as a toggle pair, and ``STATUS.FLUSH_BUSY`` is set while
they differ. A flush is what makes DRAM consistent before ``rst_n``, because
dirty check bytes of lines already written are lost in a core reset.

Clocks, resets and modes
========================

========= =============== =========== ======================================
Clock     Port            Period      Domain
========= =============== =========== ======================================
clk       ``clk``         13.333 ns   every flop except those of ``wcb_csr``
clk_cfg   ``clk_cfg``     26.666 ns   ``wcb_csr``
shift     ``clk``         50 ns       every flop, in mode ``shift``
========= =============== =========== ======================================

``clk_cfg`` is divided from ``clk`` outside the block, and its rising edges
coincide with alternate rising edges of ``clk``. No clock is asynchronous. The
two are timed together as related clocks, and every path between them is a
single-cycle path of 13.333 ns without a synchronizer, multicycle or false
path. Transfers between them use request and acknowledge toggles, so neither
side needs to know the other's phase. Error events are not sent one by one,
because two can occur in one ``clk`` cycle. ``wcb_err_collect`` keeps
saturating counts of each kind with the first error's log fields, and
``wcb_csr`` collects them by request and acknowledge.

Resets
------

Each reset is asserted asynchronously and released through the two-flop
synchronizer of ``wcb_reset_sync`` in its own domain. The wrapper also gives a
version asserted synchronously through one more flop. Flops that the other
domain reads (toggles, offered counts and log fields, configuration registers,
flush request) take that version as a synchronous reset, so they change only
on their own clock edge and the paths from them stay timed. Without this, an
asynchronous reset of one domain would change them between the edges of the
other domain, which keeps running. Every other flop takes the asynchronous
assertion. Each side also sees the other's synchronized reset on a timed path
and clears its toggle senders and receivers while the other side is in reset.

What each reset does at the ports, its minimum length with the derivation,
and the first access afterwards are given in the Pesaro-WCB interface,
Resets.

Modes and scan
--------------

The modes are ``func`` and ``shift``. Every flop is a mux-D scan flop. Eight
chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``, balanced by location and
stitched after global placement. With about 10,500 flops a chain holds about
1,313 flops, and one load at 20 MHz takes 1,313 x 50 ns = 66 us. ``scan_en``
drives the test enable of the clock gates, so gated entries shift. ``test_mode``
selects ``clk`` for the ``clk_cfg`` domain through ``wcb_clock_mux``, so every
chain shifts on one clock, and it bypasses the reset synchronizers so that
the resets are controlled from their pins. During shift, ``test_mode`` is 1
and both resets are held high.

Floorplan
=========

Outline
-------

The outline follows from the macro area, the cell area and the 44% starting
utilization, counted over every instance including the macros.

============================================ ==========================================
Item                                         Value
============================================ ==========================================
sky130_sram_1kbyte_1rw1r_32x256_8            479.78 x 397.5 um = 190,713 um2, 9 used
sky130_sram_2kbyte_1rw1r_32x512_8            683.1 x 416.54 um = 284,538 um2, 1 used
macros                                       2.001 mm2
cells and taps (estimate before synthesis)   0.54 mm2
total                                        2.541 mm2
core at 44%                                  2.541 / 0.44 = 5.775 mm2
core at 1.6:1                                sqrt(5.775 x 1.6) = 3.040 mm by 1.900 mm
core snapped to 6,608 sites and 698 rows     3,039.68 x 1,898.56 um = 5.771 mm2
utilization of the snapped core              44.0%
die, 10 um margin on each side               3,059.68 x 1,918.56 um = 5.870 mm2
die aspect ratio                             1.595
============================================ ==========================================

The cell figure assumes scan flops of 26 to 31 um2, one tap cell per 28 um of
row and the padding rule. The outline is set again from the first synthesis's
measured area and frozen at RTL freeze.

Macro placement
---------------

The macros stand in two rows with a central channel between them, where the
logic sits, and a strip between each row and the die edge. Each macro is
placed where the gap between its east ring sides (``vccd1`` and ``vssd1``)
falls on a reserved met4 track, skipping tracks whose neighbouring gaps hold a
core strap, so that both ring sides lie between reserved tracks and a strap
pair reaches them in line. The search starts at the row's west end and, for
each next macro, 60 um east of the previous one, so the gaps grow to 62 to 73
um. The coordinates below follow from that rule and the ring positions in the
macro LEF. They are the lower left corners in die coordinates, in um.

================= ========= ========= ======= ======
Instance          x         y         Orient  Row
================= ========= ========= ======= ======
``u_wb_be``       154.81    1361.06   MX      north
``u_wb_data0``    706.81    1361.06   MX      north
``u_wb_data1``    1258.81   1361.06   MX      north
``u_wb_data2``    1810.81   1361.06   MX      north
``u_wb_data3``    2362.81   1361.06   MX      north
``u_rb_data0``    113.41    160.00    R0      south
``u_rb_data1``    660.81    160.00    R0      south
``u_rb_data2``    1212.81   160.00    R0      south
``u_rb_data3``    1764.81   160.00    R0      south
``u_ecc_store``   2306.69   160.00    R0      south
================= ========= ========= ======= ======

================================ ===========================================
Figure                           Derivation
================================ ===========================================
north row span                   154.81 to 2,842.59 (5 x 479.78 plus gaps
                                 of 72.22)
south row span                   113.41 to 2,989.79 (4 x 479.78 + 683.10
                                 plus gaps of 62.10 to 72.22)
north strip, south strip         150 um each inside the core
channel                          1,898.56 - 2 x 150 - 397.50 - 416.54
                                 = 784.52 um (803.56 um over the read buffer)
west strip                       144.81 um north, 103.41 um south, to the
                                 core edge
east strip                       207.09 um north, 59.89 um south, to the
                                 core edge
keep-out                         150 x 150 um at the northeast die corner,
                                 x above 2,909.68 and y above 1,768.56
clearance to the keep-out        north row ends at x = 2,842.59 and y =
                                 1,758.56, 67.09 um and 10 um clear
================================ ===========================================

A halo of 32 um each side of a macro across the rows, and 10 um along them,
keeps cells out of the macro gaps, which are left to the buses that pass
them. Tap cells are placed every 14 um in alternate rows.

The north row (``u_wb_be``, then ``u_wb_data0..3`` from west to east) is
mirrored so that its read ports face the channel. Its write ports face the
north strip, which carries W data from the west edge. The south row
(``u_rb_data0..3``, then ``u_ecc_store`` at the east end) faces the channel with
its read ports, which deliver R data to the west. Its write ports face the
south strip, which carries corrected read data from the east.

Pins
----

=========== ========== ===== =================================================
Edge        Interface  Pins  Placement
=========== ========== ===== =================================================
west        AXI4       402   AW and W (200) from the channel's top to the north
                             strip, AR, R and B (202) beside the channel, on
                             met3
east        scheduler  317   command and write data (180) beside the channel,
                             read return (137) beside the south strip, all
                             below the keep-out, on met3
south       AXI4-Lite  107   west half, on met2
south       other      22    ``clk`` at the centre of the gap between
                             ``u_rb_data2`` and ``u_rb_data3``, resets and
                             test pins, on met2
=========== ========== ===== =================================================

Layers and power
================

Signals route on met1 to met4. Met1 and met3 are the horizontal layers, so
the west-east buses (about 550 bits) run on met3 through the channel and the
strips. No met5 shape and no via4 is drawn, because met5 belongs to the chip.

One met4 track in five is reserved for the chip's routing. With the met4
pitch of 0.92 um this is one track every 4.6 um, covered by a met4 routing
blockage across the block outside the macro footprints. Inside a footprint
the macro's own met4 pins and obstruction already fill those tracks, no chip
wire can pass, and the only block wiring there is via3 access onto the
macro's pins.

The supply nets are VDD and VSS. The grid has met1 rails (0.48 um) along the
rows and vertical met4 straps. The core straps are 1.6 um wide and centred in
every fifth gap between reserved tracks, VDD and VSS by turns, so each net
has a strap every 46 um and the two are 23 um apart. Each strap keeps more
than 1 um from the reserved tracks beside it. A further pair of straps
(1.74 um wide, 1.66 um apart) runs in line with the east ring sides of each
macro and is carried over the macro on those sides, so the straps north and
south of it join its ring. The macro GDS has no met4 where its LEF obstruction
covers the ring ends, so the flow uses a run-time copy of the LEF with those
areas opened. The straps are the block's supply pins, and the chip's met5
lands on them. The rails and straps stop at the edge of the northeast keep-out,
which holds no block shape on any layer.

Clock nets from the root to the last buffer level above the leaf flops route
on met3 and met4 only, apart from pin access. Scan flops, 4:1 multiplexers
and cells with four or more inputs get one site (0.46 um) of padding on each
side.

The static IR drop of the block's own grid must stay within 3% of the supply
on each rail, with 8 mW for each macro. The ten macros draw 80 mW, about
44 mA at 1.8 V. The logic's share is taken from the workload run's activity.

Clocking
========

``clk`` enters on the south edge at the centre of the gap between
``u_rb_data2`` and ``u_rb_data3``, at die x = 1,728.9 um, 199 um east of the
edge's middle. The
trunk rises through the gap into the channel without detour, because the
middle itself lies under ``u_rb_data2``. The farthest sinks are the west ends
of the north strip, about 3.5 mm of Manhattan distance from the pin. The tree
is built to a skew of 0.6 ns and an insertion delay of 3.5 ns at most, both
measured over every register and every macro clock pin by the project's
script. A first estimate of insertion across a die this size is 3.4 to 3.9 ns,
so insertion is a risk until the first clock tree is measured. The
``clk_cfg`` tree is balanced to the same insertion as ``clk`` so that the
paths between the two domains keep the 0.6 ns skew.

Timing budgets
==============

Timing holds at the ss corner (1.60 V, 100 C), with hold also checked at the
ff corner. The uncertainty is 0.4 ns for setup and 50 ps for hold.

Every output leaves a register. Every input enters a register, except the
incoming ready signals, which steer skid buffers and queues directly. Port
budgets are taken against the mean clock arrival at the port registers.

=============================== =========== ========== ===================================
Port group                      Delay in,   Period     Left inside
                                out
=============================== =========== ========== ===================================
fabric AXI4 ``axi_*``           6.0 ns      13.333 ns  13.333 - 6.0 - 0.4 = 6.93 ns
scheduler ``sch_*``             4.7 ns      13.333 ns  13.333 - 4.7 - 0.4 = 8.23 ns
AXI4-Lite ``cfg_*``             13.3 ns     26.666 ns  26.666 - 13.3 - 0.4 = 12.97 ns
=============================== =========== ========== ===================================

=============================== ===========================================================
Path                            Budget
=============================== ===========================================================
SRAM read capture (estimate)    The data leaves the macro 0.34 to 0.48 ns after the falling
                                edge in the typical model, or 0.53 ns with the 10% derate,
                                so 6.667 - 0.4 - 0.53 = 5.74 ns remain for the wire to the
                                capture register, its setup and the skew between them. The
                                register sits at the macro.
SRAM address setup (estimate)   0.103 ns in the typical model.
R2 to port 1 (estimate)         tag compare, classification and about 450 um of wire
                                through a macro gap to the address pins, which sit partly
                                on the far edges of each macro, within 13.333 - 0.4 = 12.93 ns
                                less register and macro setup.
tag lookup loop                 6.5 ns of logic from the address register through the
                                compare of every tag to the update of the entry, within
                                12.93 ns. The address register is copied four ways, each
                                copy driving a quarter of the entries.
hazard check                    one cycle from the W1 or R1 register to the stall decision,
                                against 16 entries and the entry inserted in that cycle.
clk to clk_cfg and back         13.333 ns, single cycle.
=============================== ===========================================================

The SRAM figures rest on the only model available, which is typical (1.8 V,
25 C). The constraints add a derate of 10% early and late to the macros' cell
delays, on top of the 5% applied to every cell. Every figure derived from the
SRAM model is an estimate until a slow-corner model exists.

Sizes and margins
=================

Every figure below is derived before synthesis. Measured values are kept in
the run records.

====================================== ======================= ============================
Figure                                 Value                   Margin
====================================== ======================= ============================
cells                                  about 37,000, of which  ``WB_LINES`` 40 to 64
                                       about 10,500 flops
                                       (2,300 in the tag CAM,
                                       1,000 in the ECC line
                                       registers)
starting utilization                   44.0%                   set from first synthesis
met3 tracks in the channel             1,153 for about 550     52% free
                                       bus bits
met3 tracks in a strip                 220 for about 175       about 20% free, the
                                       signals at the west     tightest routing figure
                                       end of the north strip  (estimate)
full-line write throughput             888.9 beats per 1000    0.1%, no idle cycle allowed
                                       cycles
full-hit latency                       5 cycles (budget)       1 cycle
scan load                              1,313 flops, 66 us      not a limit
SRAM read capture                      5.74 ns for wire and    estimate, typical model
                                       setup
====================================== ======================= ============================
