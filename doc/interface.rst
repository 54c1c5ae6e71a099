======================
Pesaro-WCB interface
======================

Pesaro-WCB sits between the SoC fabric and the DRAM scheduler of the DDR3L
controller. The fabric writes and reads through one AXI4 slave with 128-bit
data. Writes are merged into 64-byte lines, check bytes are added, and whole
lines go to the scheduler as line commands with four 128-bit data beats. Reads
are served from the write buffer where every requested byte is buffered, and
otherwise from DRAM with single-bit correction. Software configures the block
and reads its error counters through an AXI4-Lite slave, which also raises the
error interrupt.

This document gives what can be seen at the ports and registers. The units,
memories and pipelines behind them are described in the Pesaro-WCB
specification, and the obligations on the blocks around it in the Pesaro-WCB
integration notes.

Conventions
===========

Every port is sampled and launched on the rising edge of its clock. A
handshake takes place in the cycle at whose closing rising edge both valid and
ready are high. Cycle numbers count rising edges of ``clk`` unless another
clock is named. A valid signal, once asserted, is held with its payload stable
until the handshake, except when the reset of its domain is asserted.
Multi-bit fields are little-endian, and byte lane *n* of a 128-bit bus is bits
8n+7 to 8n.

Clocks, resets and test
=======================

These pins are on the south edge.

============= === ===== ==========================================================
Port          Dir Width Function
============= === ===== ==========================================================
``clk``       in  1     core clock, 75 MHz (13.333 ns), shift clock (20 MHz) in
                        scan shift
``clk_cfg``   in  1     AXI4-Lite clock, 37.5 MHz, divided from ``clk`` outside
                        the block, rising edges on alternate rising edges of
                        ``clk``
``rst_n``     in  1     reset of the ``clk`` domain, active low
``rst_cfg_n`` in  1     reset of the ``clk_cfg`` domain, active low
``test_mode`` in  1     1 in test, selects ``clk`` for the ``clk_cfg`` domain and
                        bypasses the reset synchronizers
``scan_en``   in  1     scan shift enable, also the test enable of the clock gates
``scan_in``   in  8     scan chain inputs
``scan_out``  out 8     scan chain outputs
============= === ===== ==========================================================

In functional operation ``test_mode`` and ``scan_en`` must be held at 0. The
scan chains are stitched during layout, and ``scan_out`` is defined only in
scan shift.

Fabric AXI4 slave
=================

The AXI4 slave is clocked by ``clk`` and its pins are on the west edge.

================ === ===== ===============================================
Port             Dir Width Function
================ === ===== ===============================================
``axi_awvalid``  in  1     write address valid
``axi_awready``  out 1     write address ready
``axi_awid``     in  6     write ID
``axi_awaddr``   in  32    write byte address
``axi_awlen``    in  8     beats less one
``axi_awsize``   in  3     bytes per beat, log2
``axi_awburst``  in  2     burst type
``axi_wvalid``   in  1     write data valid
``axi_wready``   out 1     write data ready
``axi_wdata``    in  128   write data
``axi_wstrb``    in  16    byte strobes
``axi_wlast``    in  1     last beat of the burst
``axi_bvalid``   out 1     write response valid
``axi_bready``   in  1     write response ready
``axi_bid``      out 6     ID of the burst answered
``axi_bresp``    out 2     write response
``axi_arvalid``  in  1     read address valid
``axi_arready``  out 1     read address ready
``axi_arid``     in  6     read ID
``axi_araddr``   in  32    read byte address
``axi_arlen``    in  8     beats less one
``axi_arsize``   in  3     bytes per beat, log2
``axi_arburst``  in  2     burst type
``axi_rvalid``   out 1     read data valid
``axi_rready``   in  1     read data ready
``axi_rid``      out 6     ID of the burst returned
``axi_rdata``    out 128   read data
``axi_rresp``    out 2     read response of the beat
``axi_rlast``    out 1     last beat of the burst
================ === ===== ===============================================

The slave has no lock, cache, protection, QoS, region or user signals. Their
values would not change its behaviour.

Address map
-----------

============================== ======== ============================================
Byte address                   Size     Use
============================== ======== ============================================
0x0000_0000 to 0x1BFF_FFFF     448 MB   data, readable and writable
0x1C00_0000 to 0x1FFF_FFFF     64 MB    check bytes, not reachable (DECERR)
0x2000_0000 to 0xFFFF_FFFF              not mapped (DECERR)
============================== ======== ============================================

The region is decided on the burst's start address. A data line is 64 bytes
and is addressed by bits 28 to 6 of the byte address. The master must not
issue a burst that crosses a 4 KB boundary. The outcome of such a burst is not
defined.

Bursts and responses
--------------------

INCR bursts of 1 to 256 beats and WRAP bursts of 2, 4, 8 or 16 beats are
supported with any beat size up to 16 bytes, aligned or unaligned as AXI4
allows. Each beat's address follows the AXI4 rules for its burst type and
size. The beat's address selects the line (bits 28 to 6) and the 16-byte beat
within it (bits 5 and 4).

The following bursts are not supported. A write of this kind takes exactly
AWLEN+1 data beats, writes nothing and is answered with the response shown. A
read of this kind returns ARLEN+1 beats with that response and RDATA 0.

=========================================================== ==========
Burst                                                       Response
=========================================================== ==========
start address at or above 0x1C00_0000                       DECERR
FIXED burst, or burst type 3                                SLVERR
beat size above 16 bytes                                    SLVERR
WRAP burst of another length, or with an unaligned address  SLVERR
=========================================================== ==========

DECERR is chosen over SLVERR where both apply.

Writes
------

A write burst always takes exactly AWLEN+1 beats on W. WSTRB is used only on
the byte lanes that the beat's address and size select, and the other lanes
are ignored. A beat without a set strobe writes nothing, and the cycles that
such a beat takes, with the WREADY of the beats behind it, are not bounded
beyond the B ordering below. When WLAST is not set
on the beat that AWLEN predicts, or is set on an earlier beat, the burst still
takes AWLEN+1 beats, their data is written, and the response is SLVERR.

AW and W may arrive in either order. WREADY can stay low until the burst's AW
has been accepted, and the testbench must not rely on either order.

B responses are returned in the order in which the bursts' AW handshakes took
place, over all IDs. BID is the burst's AWID. A burst's B response is sent
after every one of its beats has been merged into the write buffer. Writes and
B responses do not wait on RREADY.

Reads
-----

Each R beat returns the aligned 16-byte block that holds the beat's address.
Only the byte lanes that the beat's address and ARSIZE select are defined, and
the testbench must mask the others. RID is the burst's ARID, and RLAST is set
on beat ARLEN+1.

Each line that a burst touches is classified when the read is looked up:

================ ==================================================================
Class            Condition for the line
================ ==================================================================
full hit         every beat that the burst requests from the line has all 16 byte
                 enables set in a write-buffer entry that holds the line
partial hit      not a full hit, but some requested beat of the line has been
                 written in such an entry
miss             no requested beat of the line is in the write buffer
================ ==================================================================

A full hit is returned from the write buffer. A partial hit reads the line from
DRAM and replaces the returned bytes by the entry's buffered bytes. A miss
reads the line from DRAM. Data from DRAM is corrected when ``CTRL.ECC_CHECK`` is
1. A line whose entry is closed and is not a full hit waits until the entry's
line has been written to DRAM, and is then read as a miss.

RRESP is given per beat:

===================================================================== ==========
Beat                                                                  RRESP
===================================================================== ==========
beat of an unsupported burst                                          as above
a requested byte lies in a 64-bit word with an uncorrectable error    SLVERR
(double-bit error or poisoned check bytes), and the write buffer
does not hold all eight bytes of that word
every other beat                                                      OKAY
===================================================================== ==========

The response is judged for each 64-bit word that the beat's address and size
select. A word with an uncorrectable error keeps its error unless the write
buffer holds all eight of its bytes, so a narrow read of only the buffered
bytes of a partly buffered bad word is answered SLVERR. The data of a word
reported with SLVERR is not defined. With ``CTRL.ECC_CHECK`` at 0 the DRAM
data is returned as read and every supported beat is OKAY.

Bursts with the same ID are returned in the order of their AR handshakes.
Bursts with different IDs can be returned in any order, and the cycle in
which a burst whose data is ready is chosen is not bounded beyond the
full-hit latency given below. Once a burst's first beat has been sent, every
beat up to its RLAST is sent before a beat of any other burst. The block does
not interleave read data.

A read of any class is held before its lookup while an older burst with the
same ID has a partial hit, on any line, whose DRAM data has not yet been
merged with the buffered bytes. Lookups take place in AR handshake order, so
the reads behind it wait as well, whatever their ID.

Full-hit latency
----------------

A read whose first line is a full hit returns its first beat with RVALID high
in cycle 6 at the latest, when its AR handshake is cycle 0, RREADY is high
and no other read is outstanding at the AR handshake. Write traffic and
evictions do not delay it, with one exception counted as contention: a read
held for a waiting close (see Closes under read traffic) waits until that
hold ends.

The bound holds for open entries and for closed entries whose line is being
written to DRAM. A closed entry serves full hits until its line is sent, which
is marked in the cycle after the scheduler accepts the last data beat of the
line write (the ``sch_wlast`` handshake). Under the conditions of the bound, a
read whose AR handshake comes before the cycle of that handshake is served
from the entry. A read whose AR handshake is in the same cycle or later waits
until the entry has been released and is then classified again, which finds
the line in DRAM unless a later write has opened a new entry for it. A read
that is held before its lookup (by an older read, a full read buffer or
RREADY low) is decided when the lookup takes place, and it is then served
from the entry only if the line has not yet been sent.

Consider a line completed by the last beat of a burst. When no older B
response is waiting at that beat's W handshake and BREADY is high from then
on, the B handshake takes place in the cycle in which B is first presented,
and the scheduler accepts the line's last data beat in the eleventh cycle
after it at the earliest. Under the conditions of the bound, a full hit on
that line whose AR handshake is at most ten cycles after the B handshake is
therefore served from the entry. When B is
delayed behind older responses held by BREADY low, the line can be sent before
its B is presented, and a read that follows the B can wait. Lines completed
earlier in a longer burst have no such guarantee.

Throughput
----------

A stream of full-line writes to consecutive lines, starting on an eight-line
boundary, is accepted at 888 W beats or more in every window of 1000 cycles
once 40 ECC lines of the stream (320 lines) have been written back, when
BREADY, ``sch_cmd_ready`` and ``sch_wready`` are held high. From then on every
new ECC line replaces an old one in the ECC cache. The first replacement
delays one write-back, and a window that holds it can carry as few as 884
beats. Every eight data lines (32 beats) share one ECC line write-back of four
beats, so 32 data beats take 36 cycles on the scheduler's write data channel.

DRAM scheduler interface
========================

The scheduler interface is clocked by ``clk`` and its pins are on the east
edge.

================== === ===== ===============================================
Port               Dir Width Function
================== === ===== ===============================================
``sch_cmd_valid``  out 1     command valid
``sch_cmd_ready``  in  1     command ready
``sch_cmd_write``  out 1     1 for a line write, 0 for a line read
``sch_cmd_addr``   out 23    line address, data or ECC region
``sch_cmd_tag``    out 7     read tag, 0 on writes
``sch_wvalid``     out 1     write data beat valid
``sch_wready``     in  1     write data beat ready
``sch_wdata``      out 128   write data beat
``sch_wmask``      out 16    byte write enables, 1 writes the byte
``sch_wlast``      out 1     fourth beat of a line
``sch_rvalid``     in  1     read return beat valid, no ready
``sch_rdata``      in  128   read return beat
``sch_rtag``       in  7     tag of the read returned
``sch_rlast``      in  1     fourth beat of a return
================== === ===== ===============================================

Line addresses
--------------

A data line at byte address A has line address A[28:6], from 0x00_0000 to
0x6F_FFFF. Its check bytes are in the ECC line 0x70_0000 + A[28:9]. Within the
ECC line, the eight bytes at offset 8k (k = A[8:6]) hold the check bytes of the
data line, byte j being the check byte of the data line's 64-bit word j (bytes
8j to 8j+7). Beat b of an ECC line carries the check bytes of data lines with
k = 2b (lanes 0 to 7) and k = 2b+1 (lanes 8 to 15).

Commands and write data
-----------------------

Each command moves one whole line. A write command is followed by exactly four
data beats on ``sch_w*``, beat 0 first, with ``sch_wlast`` on the fourth. The
block reads a write's data from its buffers only after the command handshake,
so the first beat is presented in the fourth cycle after that handshake at the
earliest. The beats of successive writes follow in command order.
The scheduler may accept further commands before it has taken the data of
earlier writes.

Data lines are always written whole, with every mask bit set. An ECC line
write-back sets the mask only on its dirty 8-byte sub-blocks, in groups of
eight bits, and a beat of a write-back can carry a mask of 0. Check bytes are
Hsiao (72,64) SEC-DED over each 64-bit word. Data bit i of the word has the
8-bit column i of the matrix. Bits 0 to 55 take the 56 values of weight 3 in
ascending order, and bits 56 to 63 take 0x1F rotated left by 0 to 7. Check
bit k is the XOR of the data bits whose column has bit k set. The syndrome
reported in ERR_INFO is the stored check byte XOR the check byte computed
again from the data read.

Read tags
---------

============ =======================================================
Tag          Read
============ =======================================================
0 to 63      data read into read-buffer line 0 to 63 (miss or partial hit)
64 to 79     read-modify-write fill of hazard entry 0 to 15
80           ECC line fill
81 to 127    not used
============ =======================================================

At most one read of each tag is outstanding. A read is outstanding from its
command handshake until the last beat of its return.

Read return
-----------

Each read returns four beats in four consecutive cycles, beat 0 first, with
``sch_rlast`` on the fourth. Returns of different reads are not interleaved.
There is no ready, and the block takes every beat. Reads of different lines can
return in any order.

A return whose tag is not outstanding is dropped and counted once as STRAY
(see Error counters and log). Its beats change nothing else. STRAY is counted
at the ``sch_rlast`` beat that ends four beats taken by the block, so a return
whose first beat was not taken (during ``rst_n``) is dropped and not counted.
A return that breaks the four-beat rule gives undefined results.

Obligations on the scheduler
----------------------------

The block relies on these properties of the scheduler:

* commands to one line address complete in the order of their handshakes,
* the data of a read includes every write to the line accepted before the
  read,
* write data is accepted in command order, four beats for each write,
* read returns follow the rules above,
* the scheduler is reset whenever ``rst_n`` is asserted (see Resets).

The block guarantees at this interface:

* no read of a data line is presented from the time a write of that line is
  presented until its last data beat is accepted,
* no write of a data line and no read-modify-write fill of it is presented
  while a data read of that line (tag 0 to 63) is outstanding,
* no fill of an ECC line is presented from the time a write-back of that line
  is presented until its last data beat is accepted,
* at most one ECC line fill is outstanding.

AXI4-Lite slave
===============

The AXI4-Lite slave is clocked by ``clk_cfg`` and its pins, with ``cfg_irq``,
are on the south edge.

================ === ===== =============================================
Port             Dir Width Function
================ === ===== =============================================
``cfg_awvalid``  in  1     write address valid
``cfg_awready``  out 1     write address ready
``cfg_awaddr``   in  12    write byte address
``cfg_wvalid``   in  1     write data valid
``cfg_wready``   out 1     write data ready
``cfg_wdata``    in  32    write data
``cfg_wstrb``    in  4     byte strobes
``cfg_bvalid``   out 1     write response valid
``cfg_bready``   in  1     write response ready
``cfg_bresp``    out 2     write response
``cfg_arvalid``  in  1     read address valid
``cfg_arready``  out 1     read address ready
``cfg_araddr``   in  12    read byte address
``cfg_rvalid``   out 1     read data valid
``cfg_rready``   in  1     read data ready
``cfg_rdata``    out 32    read data
``cfg_rresp``    out 2     read response
``cfg_irq``      out 1     error interrupt, active high level
================ === ===== =============================================

AW and W can arrive in either order. The slave carries out one write and one
read at a time. The next AW and W can still be accepted while the previous
write's B response waits, also in the cycle of its B handshake, and the next
AR in the same way while the previous R response waits. A write takes effect
at the ``clk_cfg`` edge at which its B response is first presented, which
comes only after the previous write's B handshake. A read returns the values
held in the cycle before its R response is first presented, which comes only
after the previous read's R handshake. A write and a read can be in progress
together. When they touch one register, the read returns the value before or
after the write, and the order is free.

Address bits 1 and 0 are ignored. A write to an unmapped offset changes
nothing and is answered SLVERR. A read of an unmapped offset returns 0 with
SLVERR. A write to a read-only register changes nothing and is answered OKAY.
Reserved bits read 0 and ignore writes. WSTRB is applied per byte to writable
fields, and a write-1 action takes effect only where the strobe of its byte is
set.

Register map
------------

====== ============= ====== ============ ==============================================
Offset Name          Access Reset        Contents
====== ============= ====== ============ ==============================================
0x000  ID            RO     0x5743_0100  block identifier
0x004  CTRL          RW     0x0000_0001  ECC checking, flush command
0x008  STATUS        RO     0x0000_0000  flush in progress
0x00C  EVICT         RW     0x0040_0008  low-water mark, idle timeout
0x010  IRQ_STATUS    W1C    0x0000_0000  error interrupt causes
0x014  IRQ_ENABLE    RW     0x0000_0000  error interrupt enables
0x018  CE_COUNT      RO     0x0000_0000  corrected errors
0x01C  UE_COUNT      RO     0x0000_0000  uncorrectable errors on reads
0x020  POISON_COUNT  RO     0x0000_0000  words written with poisoned check bytes
0x024  STRAY_COUNT   RO     0x0000_0000  read returns with no outstanding tag
0x028  ERR_ADDR      RO     0x0000_0000  address of the first logged error
0x02C  ERR_INFO      RO     0x0000_0000  kind, syndrome and tag of the first logged
                                         error
0x030  ERR_CLEAR     WO     none         clears the counters and the log
====== ============= ====== ============ ==============================================

CTRL
  ===== ========= ====== ===== ==============================================
  Bits  Field     Access Reset Function
  ===== ========= ====== ===== ==============================================
  0     ECC_CHECK RW     1     1 corrects and checks DRAM data and counts
                               CE, UE and POISON. 0 uses DRAM data as read,
                               for reads and read-modify-write fills alike,
                               poisons no word and counts none of them.
                               Check bytes are written in both cases.
  8     FLUSH     W1     0     writing 1 starts a flush (see Flush). Reads 0.
  ===== ========= ====== ===== ==============================================

STATUS
  ===== ========== ====== ===== ==============================================
  Bits  Field      Access Reset Function
  ===== ========== ====== ===== ==============================================
  0     FLUSH_BUSY RO     0     1 from a FLUSH write until that flush completes
  ===== ========== ====== ===== ==============================================

EVICT
  ====== ============ ====== ===== ============================================
  Bits   Field        Access Reset Function
  ====== ============ ====== ===== ============================================
  5:0    LOW_WATER    RW     8     open entries are closed while fewer than
                                   LOW_WATER entries are free. 0 disables
                                   this.
  31:16  IDLE_TIMEOUT RW     64    an open entry not written for
                                   IDLE_TIMEOUT to 1.5 x IDLE_TIMEOUT ``clk``
                                   cycles is closed. 0 disables this.
  ====== ============ ====== ===== ============================================

  The write buffer has 40 entries. Below the low-water mark the open entries
  that have been idle longest, counted in idle ticks, are closed first, which
  is not strictly the oldest. LOW_WATER values of 40 and above close every
  open entry as soon as it can be closed.

  The idle time is counted in ticks every IDLE_TIMEOUT / 2 cycles, rounded
  down, so a value of 1 acts as 2. The ticks run whatever the traffic, and an
  entry is closed after three ticks without a write. The time from the merge
  of its last write to the close is therefore at least IDLE_TIMEOUT cycles and
  at most 1.5 x IDLE_TIMEOUT plus three cycles, when the eviction is not busy
  with another entry.

  The close is not seen at the ports. A close presents the line's write
  command, or its read-modify-write fill, within 8 cycles when the scheduler
  interface is otherwise idle and, for a read-modify-write, the line's ECC
  sub-block is cached. A read-modify-write fill whose sub-block is not cached
  waits for the fill of the ECC line.

  With LOW_WATER and IDLE_TIMEOUT both 0, entries are closed only when full or
  by a flush. A write that needs a new entry while all 40 are open then waits
  until a flush, and the writes behind it wait as well.

IRQ_STATUS and IRQ_ENABLE
  ===== ====== ============================================================
  Bits  Field  Set when a collection from the core raises
  ===== ====== ============================================================
  0     CE     CE_COUNT
  1     UE     UE_COUNT
  2     POISON POISON_COUNT
  3     STRAY  STRAY_COUNT
  ===== ====== ============================================================

  A counter saturated at 0xFFFF does not rise, so its status bit is not set
  again until ERR_CLEAR. A collection in the cycle of an ERR_CLEAR raises the
  cleared counter. IRQ_ENABLE has the same bits, reset 0.

CE_COUNT, UE_COUNT, POISON_COUNT, STRAY_COUNT
  Bits 15 to 0 hold the count, which saturates at 0xFFFF. Bits 31 to 16 read 0.

ERR_ADDR
  ====== ======= ===============================================================
  Bits   Field   Function
  ====== ======= ===============================================================
  22:0   LINE    data line address of the logged error, 0 for STRAY
  25:23  WORD    index of the 64-bit word in the line, 0 for STRAY
  31     VALID   1 when an error is logged
  ====== ======= ===============================================================

ERR_INFO
  ====== ======== ==============================================================
  Bits   Field    Function
  ====== ======== ==============================================================
  7:0    SYNDROME syndrome of the word, 0 for STRAY
  11:8   KIND     0 CE, 1 UE, 2 POISON, 3 STRAY
  18:12  TAG      ``sch_rtag`` of a STRAY return, 0 for other kinds
  ====== ======== ==============================================================

ERR_CLEAR
  Writing 1 to bit 0 clears the four counters and the log. ERR_ADDR and
  ERR_INFO then read 0 until an event is logged. IRQ_STATUS is not changed.
  A read returns 0 with OKAY.

Error counters and log
----------------------

Every 64-bit word of every line returned by the scheduler for a data read (tag
0 to 63) or a read-modify-write fill (tag 64 to 79) is decoded, whether or not
its bytes were requested or are replaced by buffered bytes. With
``CTRL.ECC_CHECK`` at 1 the events are counted as follows.

=============================================================== ==============
Event                                                           Counted as
=============================================================== ==============
word of a data read decoded with a single-bit error             CE
word of a data read decoded with a double-bit error or          UE
poisoned check bytes
word of a read-modify-write fill decoded with a single-bit      CE
error (the corrected word is written back)
word of a read-modify-write fill decoded as uncorrectable and   POISON
not fully overwritten by buffered bytes (written with poisoned
check bytes)
word of a read-modify-write fill decoded as uncorrectable and   not counted
fully overwritten by buffered bytes
return whose tag is not outstanding, once per return            STRAY
=============================================================== ==============

STRAY is counted whatever the value of ``CTRL.ECC_CHECK``. Poisoned check
bytes are the good check bytes with bits 0 and 1 inverted, which decode as a
double-bit error.

The core keeps saturating counts of events not yet collected, with the log
fields of the first of them, and the AXI4-Lite side collects them by a
request and acknowledge handshake. A counter, IRQ_STATUS and the log show an
event no later than 32 ``clk`` cycles after the last beat of the return that
carried it, or for POISON after the ``sch_wlast`` handshake of the line
written. The log holds the first event collected after the last ERR_CLEAR or
``rst_cfg_n``, and later events only count. When several events are collected
together, the logged one is the event detected first. A STRAY is detected one
cycle after its ``sch_rlast`` beat, a CE or UE four cycles after the beat that
carries the word, and a POISON six cycles after that beat. Among events
detected in one cycle the choice is free.

Interrupt
---------

``cfg_irq`` is a registered level, set in the ``clk_cfg`` cycle after any bit
of IRQ_STATUS AND IRQ_ENABLE becomes 1 and cleared in the cycle after all of
them are 0. For a write of either register this is the cycle after the one in
which its B response is first presented.

Flush
-----

Writing 1 to ``CTRL.FLUSH`` starts a flush and sets ``STATUS.FLUSH_BUSY``. The
flush closes every write-buffer entry and keeps closing entries allocated
while it runs. Once the write buffer is empty it writes back every dirty ECC
line. FLUSH_BUSY clears when, after the request, all of these hold together:

* the write buffer is empty,
* no ECC line is dirty or being loaded for a write-back,
* no check bytes wait to be stored in the ECC cache,
* no write command or data beat is queued in the block or presented and not
  yet accepted.

When a read of STATUS whose AR handshake follows the B handshake of
the FLUSH write returns FLUSH_BUSY at 0, every write whose B handshake came
before the later of the FLUSH write's AW and W handshakes has been accepted
by the scheduler, together with its check bytes.

Traffic continues during a flush. Writes accepted while it runs are also
written before it completes, so a flush completes only after the fabric stops
writing for long enough. Reads are served as usual. A FLUSH write while
FLUSH_BUSY is 1 is answered OKAY and changes nothing, because the running
flush already covers it. A flush completes while RREADY is held low.

Closes under read traffic
-------------------------

A close of an entry can be held back by reads of the eight data lines that
share its ECC line (see Requests that meet), or, when its ECC line is not
cached, by reads that keep every ECC cache slot pinned or by a read that
misses the ECC cache and waits for a slot. An entry whose close
attempt is refused only by such reads, or finds no ECC cache slot to take, is
waiting. It stops waiting at any other outcome of one of its attempts (a
close, or a refusal by a write of its own line or by the hazard table), and
whenever it is not open or not eligible.

One entry at a time is tracked. A refused attempt starts a tracking only
while no entry is tracked, and only if no other waiting entry comes before
its own in entry order, counted cyclically from the entry after the one
tracked last (entry 0 after reset). When a tracking has lasted 64 cycles,
reads of the tracked entry's ECC line are held before their lookup, and every
read once an attempt of the tracked entry has found no ECC cache slot, until
the entry is closed, stops being eligible or is refused by a write of its own
line that is still on its way into the buffer. Holding reads cannot cure the last
case, so the tracking ends there as well. From the first attempt of the
tracked entry that finds no ECC cache slot until its tracking ends, no other
close takes a slot that could be replaced, so the next slot that a
write-back frees goes to the tracked entry. Because the next tracking goes to
the waiting entries after the one just tracked, an entry that leaves and
regains eligibility cannot keep the tracking from the others. Reads behind the
held reads in AR order wait as well. No held read reaches the scheduler as a
new command while the hold lasts, apart from reads looked up before it
began.

Take cycle 0 as the first refused attempt of an entry Y that stays eligible
and is held back only by reads. For each tracking, D is the number of cycles
from the start of its hold to the last ``sch_rlast`` beat of the reads of its
ECC line that were looked up before the hold, and in the bounds below D is the
largest of these over the trackings involved. A tracking that starts with a
refused attempt of an entry that stays eligible ends with its close within
64 + D + 3 x 40 + 8 = 192 + D cycles, because the close pointer tries every
eligible entry within one pass of 3 x 40 cycles. If no entry is tracked at
cycle 0 and no other waiting entry comes before Y, Y is tracked from cycle 0
and closed by cycle 192 + D. When an attempt of the tracked entry finds no
ECC cache slot, that attempt counts as cycle 0 again, and D also counts every
read looked up before the hold of every read.

Otherwise let k be the number of other entries tracked before Y. The end of
each tracking moves the start of the entry order past its own entry, so no
entry is tracked twice before Y, and k is at most 39. If no entry is tracked
at cycle 0, the first tracking starts within one pass of the close pointer
(120 cycles). The next one starts within one pass after a tracking that ends
at an attempt of its entry, and within two passes after one that ends because
its entry is no longer eligible. In a flush every open entry stays eligible
until it is closed, so every tracking ends at an attempt. Y is closed by the
cycle given below.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Case
     - Y closed by cycle
     - Largest, with k = 39
   * - Y tracked from cycle 0
     - 192 + D
     - 192 + D
   * - Y tracked, an attempt of Y finds no ECC cache slot
     - 192 + D from that attempt, with D over every read looked up before
       the hold of every read
     - 192 + D from that attempt
   * - k entries tracked before Y
     - 120 + k x (192 + D + 240) + 192 + D = 312 + D + k x (432 + D)
     - 17,160 + 40 x D
   * - k entries tracked before Y, in a flush
     - 120 + k x (192 + D + 120) + 192 + D = 312 + D + k x (312 + D)
     - 12,480 + 40 x D

The check bytes of returning read data are looked up on the same port of the
ECC line store that loads a write-back register, and the lookup takes the
port first. Back-to-back returns can use that port in every cycle, so no new
data read (tag 0 to 63) is presented on ``sch_cmd_*`` while a write-back
register is loading, apart from a data read that had entered the command
queue before the load began. The load then finishes once the reads already accepted
by the scheduler have returned, and a flush completes under steady reads as
well.

Flush completion is bounded for a flush that finds one open entry held back
only by reads of one region, with ``sch_cmd_ready`` and ``sch_wready`` held
high and a master that takes every beat. Let L be the most cycles from the
handshake of any read command to the ``sch_rlast`` beat of its return. The
bound is counted from the AW handshake of the FLUSH write to the first read
of STATUS that returns FLUSH_BUSY at 0, and is made up as follows.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Step
     - Cycles
   * - FLUSH write to the first refused close attempt
     - 16
   * - first refused attempt to the close (192 + D, with D at most L + 8)
     - 200 + L
   * - close to the command of its read-modify-write fill
     - 8
   * - fill command to the release of the entry
     - 40 + L
   * - release to a clean ECC cache (return of the accepted reads, 16-row
       load, command and four beats)
     - 40 + L
   * - clean ECC cache to a STATUS read of FLUSH_BUSY at 0
     - 24

The read-modify-write fill command of the held entry is presented within
224 + L cycles of the FLUSH write, and FLUSH_BUSY reads 0 within 328 + 3L
cycles. The testbench's scheduler answers a read 8 to 24 cycles after its
command, one return of four beats at a time, and at most 66 reads can be
outstanding (64 read-buffer lines, one read-modify-write fill and one ECC
fill). With due returns taken oldest first, L is at most 24 + 4 x 66 = 288
cycles, which gives 512 cycles to the fill command and 1,192 cycles to
FLUSH_BUSY at 0. The testbench takes a due return at random, so this L is
not a hard limit of its scheduler.

The steps hold when the held entry is tracked from its first refused attempt.
If k other entries are tracked before it, its close can come up to
120 + k x (320 + L) cycles later, by the flush row of the table above with D
at most L + 8. No bound on FLUSH_BUSY is stated for that case, because those
entries can leave further dirty ECC lines, whose loads follow one another.

The fixed terms are the pipeline and handshake cycles of each step with a
margin, and they are checked by simulation only. In the testbench's starve
run the steps took 8, 111, 2, 40, 76 and 19 cycles, 256 in all, with the fill
command at cycle 121.

Requests that meet
==================

The table gives the outcome wherever two requests meet on one address or
resource. Where the order is free, the testbench must accept every listed
outcome.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two writes to one byte
     - The later in AW handshake order wins, also when the earlier one is
       already being written to DRAM.
   * - A read and a write to one byte, the AR handshake before the write's B
       handshake
     - Each byte returns either its old or its new value, chosen per byte.
       The order is free.
   * - A read whose AR handshake comes after a write's B handshake
     - The read returns the write's data, or the data of a later write.
   * - Two reads with the same ID
     - They return in AR order. The later read never returns an older value
       of a byte than the earlier read returned. The later read, of any
       class, is held before its lookup while the earlier one has a partial
       hit on any line whose buffered bytes have not been merged.
   * - Two reads with different IDs
     - They return in any order, each burst unbroken. Each byte of each read
       takes a value allowed by the rows above, independently of the other
       read.
   * - Read of a line under eviction (entry closed)
     - A full hit is served from the closed entry without waiting until the
       line is sent, as given under Full-hit latency. Any other read of the
       line waits until the entry is released and then reads DRAM, which
       holds the evicted data.
   * - Write to a line under eviction
     - The write waits until the eviction has finished and then takes a new
       entry. WREADY or AWREADY can stay low meanwhile.
   * - Full hit on a closed entry
     - The data is the entry's final content. The entry is freed only after
       the read's beats have been copied to the read buffer, and its line
       write to DRAM goes on meanwhile.
   * - RREADY held low
     - RVALID and the beat stay stable. Writes, evictions, timeouts and
       flushes go on. New reads stall once the read buffer is full or 16
       bursts are held, and a read that waits only for a read-buffer line
       does not hold back the close of its line.
   * - Entry to be closed while a DRAM read is in progress on its line, or on
       another of the eight data lines that share its ECC line
     - The entry is not closed until that read's data has returned and been
       merged, so the read-modify-write fill and the line write come after
       the read's return. A read-modify-write of one of those lines holds
       back the close in the same way until its check bytes are stored.
       Reads that keep the close waiting are held after 64 cycles of that
       entry's tracking, as given under Closes under read traffic.
   * - Read returns and the load of an ECC write-back register
     - The check-byte lookup of a returning beat is served first. No new data
       read is presented until the load has issued all sixteen row reads,
       apart from a data read that had entered the command queue before the
       load began, as given under Closes under read traffic.
   * - A read that needs an ECC line fill and the closes of other lines
     - They meet only on the one ECC line fill (tag 80), which serves the two
       in turn. After a read-modify-write fill, a read that waits for a fill
       is served next, and after a read's fill a waiting read-modify-write
       fill is. While a read misses the ECC cache, no close takes a slot that
       could be replaced (an empty slot or a clean, unpinned line), so such
       a close finds no ECC cache slot, and a dirty unpinned line is written
       back for the read. Once a slot can be replaced, the read's fill starts
       after at most the fill in progress and one read-modify-write fill. A
       read held before its lookup for a tracked entry that found no slot
       waits for that entry's close, which takes the next slot that can be
       replaced (see Closes under read traffic).
   * - ECC line fill and write-back of the same ECC line
     - The fill is presented only after the write-back's command and all four
       beats have been accepted.
   * - Port 0 write and port 1 read of one SRAM row in the same cycle
     - Never issued. One of the two is held for a cycle. This is seen only by
       the testbench's SRAM model, which flags it as an error.
   * - Read return with no outstanding tag
     - Dropped, counted once as STRAY and logged if no error is logged.
   * - FLUSH during traffic
     - See Flush. Writes merged before the flush completes are included.
   * - CTRL.ECC_CHECK changed during traffic
     - A beat that arrives on ``sch_r*`` after the write's B handshake on
       ``cfg_b*`` is handled under the new value. A beat that arrived before
       that handshake is handled under either value, and data already in the
       read buffer is returned as it was decoded. The order is free.
   * - EVICT changed during traffic
     - Only the time at which entries are closed changes. Data and
       responses are not affected.
   * - IRQ_ENABLE or IRQ_STATUS changed while an event is collected
     - ``cfg_irq`` follows IRQ_STATUS AND IRQ_ENABLE one ``clk_cfg`` cycle
       later. A set wins over a clear in the same cycle.
   * - ERR_CLEAR while an event is collected
     - Events collected in the cycle of the clear are counted after the
       clear and can be logged.

Resets
======

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain. Flops that the other domain reads
take the reset as a synchronous reset from one further flop, so the other
domain never sees them change between its clock edges. Each side also sees
that the other is in reset and clears its handshake senders and receivers
meanwhile. A transfer between the clocks that is in flight when either reset
is asserted is dropped, and none is invented. Both clocks must run during
either reset.

Effect of each reset
--------------------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * -
     - ``rst_n`` alone
     - ``rst_cfg_n`` alone
     - Both
   * - Ports held
     - ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``,
       ``axi_rvalid``, ``sch_cmd_valid`` and ``sch_wvalid`` are 0, and
       ``sch_rvalid`` is ignored
     - ``cfg_awready``, ``cfg_wready``, ``cfg_arready``, ``cfg_bvalid``,
       ``cfg_rvalid`` and ``cfg_irq`` are 0
     - all of these
   * - State lost
     - bursts in progress and their responses, buffered writes, dirty check
       bytes not yet written back, outstanding reads and their tags, error
       counts not yet collected, a flush in progress
     - registers, counters, log and IRQ_STATUS return to their reset
       values. A collection in flight is lost, and an AXI4-Lite transfer in
       progress may or may not take effect.
     - all state
   * - State kept
     - CSR registers, counters, log, IRQ_STATUS and ``cfg_irq``
     - write buffer, ECC cache and traffic, and error counts not yet
       collected, which are collected after the reset
     - none
   * - Meanwhile
     - a FLUSH write is answered OKAY and changes nothing. FLUSH_BUSY reads 0
       for a STATUS read whose AR handshake is 6 or more ``clk`` cycles after
       the assertion
     - the core runs on the reset values of CTRL and EVICT, and a running
       flush may finish or stop, unreported
     -

Because the scheduler and the fabric master cannot resume a line write or a
burst cut in half, both must be reset together with ``rst_n`` and held at
least as long. For the same reason the AXI4-Lite master must be reset with
``rst_cfg_n`` or have no transfer in progress when it is asserted. After
``rst_n`` without a completed flush, the DRAM contents of every line written
since the last completed flush are undefined until the line is fully
rewritten, because its check bytes may not have been written.

Every control output has a known value from the assertion of its domain's
reset: the valid and ready outputs, ``cfg_irq``, ``axi_bresp``,
``axi_rresp``, ``axi_rlast``, ``sch_cmd_write``, ``sch_wlast``, ``cfg_bresp``
and ``cfg_rresp``. IDs, addresses, tags, masks and data are not defined while
their valid is low.

The two resets may be asserted in any order, overlapping or not, at any time.
When both are in reset the outcome is the same as for both together, and
either may be released first.

Minimum length
--------------

======================== ===================== =========================
Reset                    Minimum low time      In ``clk`` cycles
======================== ===================== =========================
``rst_n``                16 ``clk`` cycles     16
``rst_cfg_n``            8 ``clk_cfg`` cycles  16
======================== ===================== =========================

The length must cover the steps that clear the handshakes between the clocks.
Every other flop is cleared at once by the asynchronous assertion. The worst
case for each reset, counted while the reset input is low:

======================================================== ============ ============
Step                                                     ``rst_n``    ``rst_cfg_n``
======================================================== ============ ============
synchronized reset of the domain goes low                1 ``clk``    2 ``clk``
flops read by the other domain are cleared               1 ``clk``    2 ``clk``
first edge of the other clock after that                 2 ``clk``    1 ``clk``
other side registers the state and clears its handshakes 2 ``clk``    1 ``clk``
total                                                    6 ``clk``    6 ``clk``
======================================================== ============ ============

The minimum lengths leave a margin of ten ``clk`` cycles over these totals. A
reset shorter than its minimum gives undefined results.

First access after a reset
--------------------------

A valid may be asserted in the first cycle after a reset input rises. The
ready outputs stay 0 until the synchronizer releases. Counting the first rising
edge at which the reset input is sampled high as edge 1, ``axi_awready`` and
``axi_arready`` (after ``rst_n``), and ``cfg_awready``, ``cfg_wready`` and
``cfg_arready`` (after ``rst_cfg_n``, on ``clk_cfg`` edges), are 1 after edge 3
at the latest. The first access is then served normally. The first write after
``rst_n`` finds an empty write buffer and an empty ECC cache, and the first
read after ``rst_n`` reads DRAM. A beat on ``sch_rvalid`` at edge 1 or 2 is
ignored, and one at edge 3 is taken. A return whose first beat was ignored is
dropped and not counted.
