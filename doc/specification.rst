==========================
Pesaro-WCB specification
==========================

Pesaro-WCB is the write-combining front end of the SoC's DDR3L controller. It
takes AXI4 traffic from the fabric, merges writes into 64-byte lines, adds
SEC-DED check bytes kept in a reserved eighth of DRAM, and hands line commands
to the DRAM scheduler. Reads are answered from the write buffer when every
requested byte is there, and otherwise from DRAM after correction, in ID order
through a read buffer. The block is one hard macro (top module
``pesaro_wcb``) in sky130hd with about 65,000 standard cells and ten SRAM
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

``WB_LINES`` is the sizing parameter. The requirements allow 40 to 64 and
ask for the value nearest to their estimate of 37,000 cells, and throughput
does not depend on it. The first synthesis gave 69,971 cells (14,615
registers) at 64 entries and 65,316 cells (13,751 registers) at 40, so
``WB_LINES`` is 40. The block is still about 1.8 times the estimate. At 64
entries the cells sat mainly in four units: the tag CAM (about 16,000), the
ECC cache with its two 512-bit line registers and 32 tags (14,600),
``wcb_rd_order`` with its 64 read-buffer line records and burst table
(12,400) and ``wcb_rd_fill`` with its 64 read contexts (7,200). Only the tag
CAM, among the large units, scales with ``WB_LINES``, so the smaller buffer
saves little.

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
a dirty bit each, and its pin state.

Units
=====

=================== ===================================================== ===========================
Unit                Function                                              State
=================== ===================================================== ===========================
``wcb_axi_wr``      AW and W skid buffers, split of INCR, WRAP and        two-entry AW queue and W
                    narrow bursts into line beats, unsupported bursts     skid, B queue of 8
                    consumed, WLAST check, B responses in AW order
``wcb_merge``       write beat pipeline W1 to W4: hazard check, tag       pipeline registers, two
                    lookup with allocate or update, data and              forwarding registers
                    byte-enable writes
``wcb_tag_cam``     per entry: line address, state, beat-written and      flops, one clock gate
                    beat-full bits, idle ticks, sent mark. W2 and R2      per entry
                    compare banks, free-entry choice
``wcb_hazard``      one entry per line under eviction, matched against    16 entries, one state
                    every new write in one cycle                          machine each
``wcb_evict``       victim choice, close, read-modify-write fill          small
                    requests, release, idle tick, flush
``wcb_ecc_enc``     Hsiao (72,64) encoder                                 none
``wcb_ecc_dec``     Hsiao (72,64) decoder and corrector                   none
``wcb_ecc_cache``   32-line check-byte cache, fills and write-backs       tags, valid, dirty and pin
                    through two line registers, queue of check bytes      state and two 512-bit line
                    waiting for the store                                 registers in flops, data
                                                                          in ``u_ecc_store``
``wcb_axi_rd``      AR skid buffer, R1 line visits, R2 decision, R3 ECC   R1 to R3 registers
                    pin, full-hit copy into the read buffer
``wcb_rd_fill``     scheduler read return S0 to S5, correction, merge of  64 read contexts
                    buffered bytes, read-buffer and read-modify-write
                    writes, error events
``wcb_rd_order``    read-buffer line allocation, same-ID order, R beat    16-entry burst table, 64
                    generator                                             line records, R queue of 4
``wcb_sched_if``    command arbitration between data writes, ECC          command queue of 2, write
                    write-backs, reads, ECC fills and read-modify-write   job queue of 4, W queue
                    reads, write data engine with check-byte encoding     of 4
                    and poisoning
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

With ``WB_LINES`` at 40 the write-buffer macros use rows 0 to 159, and rows
160 to 255 are not used. In ``u_ecc_store``, sub-block k of a line is words 2k and 2k+1.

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
``u_wb_be``. The row is read at W2, unless the beat is full or the same row is
being written at W4, and the merged row is written at W4. Two forwarding
registers hold the merges written in the last two cycles, so beats to rows r,
s and r in consecutive cycles see each other.

Each entry has a beat-written bit for each beat, cleared on allocation and set
when a beat of the entry passes W2. A beat whose bit was clear at W2 takes its
old enables as zero, because the row still holds the enables of the entry's
previous line. Between W2 and W4 such a row is stale while its bit is already
set. Only a partial-hit merge or a read-modify-write fill reads enables by the
bit, and both read the buffer only while W1 has been held long enough for W2
to W4 to be empty (see Read pipeline), so the stale row is never read.

Write pipeline
==============

One line beat enters per cycle.

===== ====================================================================
Stage Work
===== ====================================================================
W1    The beat is registered with its line address and checked against the
      16 hazard entries and the close attempted in that cycle. It waits on
      a match, while a merging read return owns the buffer ports, or when
      no free entry will be lined up for the next cycle and the idle W2
      compare bank finds no open entry of its line. A beat let go by that
      compare leaves W1 two cycles later.
W2    The line address is compared with every open tag. A hit updates the
      entry. A miss allocates the free entry chosen in the cycle before.
      The beat-written bit is set and the byte-enable row is read. The
      last beat of a burst releases its B response, which is presented
      two cycles later when no older response waits.
W3    The data is written on port 0 of ``u_wb_data0..3`` under the
      strobes.
W4    The merged enables are written to ``u_wb_be``. The old enables come
      from the newer matching forwarding register, else from the row read
      at W2, else zero when the beat had not been written. A merge with
      every enable set sets the beat-full bit.
===== ====================================================================

The next free entry is chosen from the free vector with the current choice
masked out, so two allocations in consecutive cycles never take one entry.
The search starts after the current choice, so entries are taken in turn and a
stream of lines fills them in line order. The tag lookup with allocate or
update is one cycle, so back-to-back beats to one line merge. The hazard check
is also one cycle, and it sees a close attempted in the same cycle. A beat
without a set strobe passes W1 without these checks and writes nothing.

Eviction
========

An open entry becomes a victim in these cases:

* it is full,
* fewer than ``EVICT.LOW_WATER`` entries are free. The entries with the most
  idle ticks go first (two or more, else one, else any open entry),
* it has seen three idle ticks without a write. A tick comes every
  ``IDLE_TIMEOUT`` / 2 cycles, at least every cycle, so the entry has been
  idle for ``IDLE_TIMEOUT`` to 1.5 x ``IDLE_TIMEOUT`` cycles,
* a flush is running.

``wcb_evict`` makes one close attempt at a time. It picks a victim, searching
from the entry after the last one tried, reads the entry's line and beat-full
bits in the next cycle and attempts the close in the third. The round-robin
search makes a stream of lines close in the order in which it filled them,
which the write throughput needs, and keeps a blocked entry from holding up
the others.

The close attempt takes the line into the W1 hazard check for its cycle, so a
beat of the line in W1 waits. The attempt fails, and is made again later, when
the line is in W2, W3 or W4, in R3, or in R2 with a read-buffer line
available. A read in R2 that waits only for a read-buffer line does not block
it, so closes and flushes go on while RREADY is low. The attempt also fails
while the line's ECC line has any read pin (see ECC). This is a coarse form of
the rule that no entry is closed while a DRAM read of its line is
outstanding: it also holds partial-hit entries open while their reads are in
flight, so the tag CAM needs no pin count. A successful close inserts the
line into the hazard table in the same cycle.

Reads alone could keep an entry open without end, because a steady stream of
reads over one 512-byte region keeps its ECC line pinned, or keeps the
entry's line in R2 or R3 at every attempt. ``wcb_evict`` therefore tracks one
entry whose attempt fails only because of reads (a read pin, its line in R2
or R3, or an ECC cache miss with every slot pinned, with no write of the line
in W2 to W4). Such an entry is waiting
(``waiting``, one bit for each entry) until another outcome of one of its
attempts or the loss of its eligibility clears the bit. A failed attempt
starts a tracking only while none runs, and only if no other waiting entry
comes before its own in cyclic entry order from ``track_pointer``, which
holds the entry after the one tracked last. An entry whose low-water
eligibility comes and goes therefore cannot keep the tracking from the
others (release 1.0 tracked the first entry that failed, and could). The
outcome of an attempt reaches its waiting bit one cycle later, through three
registers (``outcome_valid``, ``outcome_refused``, ``outcome_entry``); two
attempts are never in consecutive cycles (assertion ``attempt_spacing``), so
every attempt reads the bits as if they had been written in its own cycle.
The count, the tracked entry and its ECC line load at every attempt refused
only by reads while nothing is tracked, as in release 1.0; they are read
only while an entry is tracked, and a tracking starts in a cycle that loads
them. When the
tracked entry has waited ``CLOSE_HOLD_WAIT`` cycles (64) from the failed
attempt, R1 stops handing reads of its ECC line to R2, and every read once
an attempt of the tracked entry has found no ECC cache slot
(``read_hold_all``). From that attempt until the tracking ends, no other close
takes a replaceable ECC cache slot (``acquire_reserved``), so the next slot
that a write-back frees is kept for the tracked entry. Other closes would
otherwise take each freed slot in turn, and every read would wait on their
traffic. The reads already
looked up finish and unpin, and the entry closes at its next attempt. The
hold ends in the cycle after the tracked entry is closed or stops being
eligible, and only one entry is tracked at a time. Reads are held in R1 rather than R2 or R3 because a read
of the entry's own line in R2 or R3 would block the close it waits for, and a
read held in R3 without a grant would request an ECC fill. Reads of other
ECC lines behind a held read wait as well, since lookups stay in AR order.
After the close, a flush under the same reads still needs the write-back of
the ECC line, and its sixteen-row load shares port 1 of ``u_ecc_store`` with
the check-byte lookups of returning reads, which come first. ``wcb_sched_if``
therefore presents no new data read while the write-back register loads
(``wb_loading``), apart from a data read that had entered the command queue
before the load began, so the load ends once the reads already accepted have
returned.

Hazard entries are taken in turn, skipping an entry still in use, and line
writes are sent in turn over the hazard entries. A stream of lines therefore
reaches the scheduler mostly, but not always, in line order.

A full entry is read out on port 1 in four cycles once its write command has
been accepted. Each beat's two words are encoded, the line goes to the
scheduler as four beats, and its eight check bytes enter the check-byte queue
of the ECC cache, from which they are written into the line's sub-block,
which becomes valid and dirty.

A partial entry is first read from DRAM (tag 64 plus its hazard entry). The
returned words are corrected and written into the entry under the inverse of
its byte enables, so buffered bytes win. The line is then encoded and written
like a full entry. A word with an uncorrectable error that the buffered bytes
do not fully cover keeps its error. It is written with poisoned check bytes
(the good check bytes with bits 0 and 1 inverted, which decodes as a double
error), and it is logged as POISON.

Sent and release
----------------

A closed entry serves full hits until it is sent. The hazard entry and the
buffer entry are marked sent in the cycle after the ``sch_wlast`` handshake
of the line write, and R2 sees the mark from the cycle after that. A read
whose AR handshake is in the cycle before the handshake or earlier reaches R2
before the mark and, when uncontended, is a full hit. A read whose AR
handshake is in the cycle of the handshake or later finds the entry sent and
waits at R2 until the entry is free.

The hazard entry and the buffer entry are released in the same cycle, once
the line is sent, its check bytes are stored and no full-hit copy is in
progress on the entry. A write waiting on the hazard entry therefore never
finds its line still held by a closed entry at W2.

A line completed by the last beat of a burst closes, when the eviction is
free, in the fourth cycle after that beat's W2 at the earliest. Its command is
then presented two cycles later, its data is read from the cycle after the
command handshake, and its last beat is presented no earlier than eleven
cycles after the burst's B response, which is presented in the second cycle
after W2 when no older response waits. The interface states the resulting
guarantee for a master that reads the line back after B.

ECC
===

The code is Hsiao (72,64) SEC-DED over each 64-bit word, with word j of a line
at bytes 8j to 8j+7. ``CTRL.ECC_CHECK`` turns checking off for debug. With it
at 0 no word is corrected or poisoned and no CE, UE or POISON event is
counted. Check bytes are written in both settings.

The ECC line store ``u_ecc_store`` moves 32 bits a cycle on each port, while
an ECC line crosses the scheduler interface as four 128-bit beats. A 512-bit
fill register takes a returning ECC line in four cycles and writes it into the
store in sixteen, skipping sub-blocks that are already valid. Only one fill is
in flight, with tag 80. The check bytes of each data line written wait in a
two-entry queue for a port 0 slot of the store.

A 512-bit write-back register is loaded by sixteen port 1 reads and sends
four beats with the mask set on the dirty sub-blocks. A write-back starts in
these cases:

* an ECC line becomes fully dirty,
* a dirty line is chosen as the victim of a replacement,
* a flush has emptied the write buffer, for every dirty line in turn.

The write-back command is requested at the start of the sixteen-cycle load,
and each beat waits until its four rows are in the register, so the load
overlaps the command. Returning reads take port 1 first, so while the register
loads the scheduler interface presents no new data read command, apart from
a data read that had entered the command queue before the load began. Reads
already accepted still return, and the load then finishes within the
sixteen free cycles that follow them. A fill of the same ECC line is not offered until the
write-back's command and all four beats have been accepted, so a fill cannot
overtake the write-back.

A pin keeps an ECC line from being replaced. A miss or partial-hit read pins
its ECC line from R3, where the line is filled first if its sub-block is not
valid, until its return has passed S5. Every close, of a full line as well as
of a read-modify-write, pins the ECC line of its data line until the line's
check bytes are stored. Replacement takes an empty slot, else a clean unpinned
line after a rotating pointer, and a dirty line is written back before its
slot is reused.

The fill engine serves reads and read-modify-writes in turn. After a
read-modify-write fill, a read in R3 that needs a fill goes next, and the
engine waits for it through a close attempt's cycle. Closes into uncached ECC
lines can otherwise keep a read-modify-write fill pending at every idle cycle,
and hold the read, with every read behind it, for as long as they go on. While
a read in R3 misses, no close takes a replaceable slot, neither as its victim
nor by pinning a clean line that it hits, and a dirty unpinned line is written
back for the read at once (``read_miss``). The same holds for every close but
the tracked one while a tracked entry waits for a slot (see Eviction). The
victim therefore stays free until the read or the tracked entry takes it, and
a close refused in this way counts as one that found no slot.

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
cycles. A simulation of a 1,200-line stream at ``WB_LINES`` 40 and 64 gave 888
data beats per 1,000 cycles on ``sch_w*`` (444 data and 56 ECC beats in each
500 cycles, with the channel never idle), which the testbench's workload run
checks. These figures hold from the point at which 40 ECC lines of the stream
(320 lines) have been written back.

Read pipeline
=============

===== ====================================================================
Stage Work
===== ====================================================================
R1    The burst is registered from the AR port or its skid buffer, takes a
      burst-table entry, and produces one line visit a cycle (the line and
      the beats requested from it). R1 hands a visit only to an empty R2.
R2    The line address is compared with every tag, closed entries
      included, and the line is classified as a full hit, a partial hit or
      a miss. The visit commits when a read-buffer line is free and no
      hold applies, and takes that line.
R3    A partial hit or a miss pins its ECC line, filling the sub-block
      first if needed, sets its read context and requests its DRAM read.
      R3 takes no slot in a cycle with a close attempt, so that the
      victim of one never is the slot of the other.
===== ====================================================================

A closed entry stops serving full hits once it is sent (see Sent and
release). Any other read of a line whose entry is closed waits at R2 until
the entry is released.
Every read waits at R2 while an older burst with its ID has a partial hit, on
any line, whose DRAM data has not been merged. This is stronger than holding
only reads of the same line, and it keeps same-ID reads from seeing a new
value and then an old one when a write lands between the two lookups.

A full hit is copied beat by beat from port 1 of ``u_wb_data0..3`` into its
read-buffer line, and its first beat also goes straight to the R queue. The
copy starts at the row of the burst's first beat and goes on in burst order,
so a WRAP burst that starts mid-line meets the same bound. Port 1 of
``u_wb_data0..3`` serves a partial hit's merge read first, then the copy,
then an eviction's read-out, so the latency bound holds while entries are
written to DRAM. A read-modify-write merge reads only ``u_wb_be``, because it
writes the DRAM words under the inverse enables and never uses the buffered
data. The copy never reads a row that W3 writes in the same cycle. To keep a
write from pushing the first copy read back, W1 holds a write beat for one
cycle when R1 hands a visit of the same line to R2 and the visit starts at
that beat's row. The hold comes only with an R1 advance and never waits on
RREADY, and the read decides at R2 without that write. Its entry is not released while the copy is in progress, and the
copy never waits on RREADY. A second full hit commits only as the copy in
progress issues its last beat. The first beat meets the six-cycle limit as
follows.

===== =================================================================
Cycle Full hit, uncontended
===== =================================================================
0     AR handshake, the burst is loaded into R1
1     R1 produces the line visit
2     R2 looks up open and closed tags and commits, read-buffer line
      allocated
3     the copy drives the port 1 address of ``u_wb_data0..3``, the R
      generator picks the burst
4     macro read, data after the falling edge
5     wrapper capture register, data pushed to the R queue and copied into
      the read-buffer line
6     RVALID high
===== =================================================================

The macro read address comes from a register of the copy rather than from
R2, which keeps the tag compare off the path to the macro pins and costs the
cycle that the first budget kept in hand. Simulation of the RTL measured 6
cycles for open entries, for closed entries still being written and for a
read issued in the cycle after B, at both ``WB_LINES`` values.

A partial hit or a miss goes to DRAM. Its return enters the input register
at S0, where the ECC row is read, and is decoded at S2. S3 counts errors and,
for a partial hit or a read-modify-write, reads the entry's data and enables
on port 1. S5 merges the buffered bytes over the corrected data and writes
the read-buffer row, or for a read-modify-write writes the entry's row under
the inverse enables. A merging return holds W1 for seven cycles, from the
first beat at S0 until the last beat's buffer read at S3, so the buffer reads
see whole beats and never meet a write of the same row.

``wcb_rd_order`` keeps a record for each read-buffer line and returns bursts
oldest first within each ID, in any order across IDs. The last line of a
burst is freed one cycle after its last beat issues, because a beat taken
straight from a full-hit copy still lands in that line two cycles after its
issue. A burst is sent from
its first beat to its RLAST without a beat of another burst in between.
Because only a burst that is sent can free lines, a burst starts only when
the free read-buffer lines are at least as many as the lines it has still to
allocate, and a burst that holds all of its lines always qualifies. The free
count and the comparison are registered a cycle ahead of the pick, which can
only make the rule stricter.

RRESP is judged for each 64-bit word that a beat's lanes touch. S5 records
for each word of the read-buffer line whether it holds an uncorrectable error
that the buffered bytes do not fully cover. A word whose eight bytes are all
buffered loses its error, and any other bad word answers SLVERR, also for a
narrow read of only its buffered bytes.

A read tag becomes outstanding at the handshake of its command on
``sch_cmd_*``. A data read, a read-modify-write fill or an ECC fill that has
won the command queue waits in a state of its own until then (``QUEUED``,
``RMW_QUEUED``, ``FILL_QUEUED``), so a return on its tag before the handshake
is a stray. A read tag stops being outstanding when the fourth beat of its return is in
the input register, so a return right behind it on the same tag is a stray
return. A read return whose tag is not outstanding is dropped and counted as
STRAY at the ``sch_rlast`` beat that closes four beats taken.

Ordering rules
==============

These rules keep data and check bytes consistent. The line protocol and the
W2 and R2 pipeline were checked by two Murphi models at 2 buffer entries, 2
hazard entries and 2 lines (see the Model checking document). Rules
2, 4 and 8 are kept in a form that differs from the models, as noted.

1. The free entry for the next allocation is chosen with the entry allocated
   in the current cycle masked out.
2. Beat-written bits are cleared on allocation and set at W2. The models set
   them at W4. W2 is safe because every buffer read that uses the bits waits
   for W2 to W4 to drain under the seven-cycle W1 hold.
3. A write that passed the hazard check never finds its line closed at W2.
4. No entry is closed while its line is in W2 to W4, in R3, or in R2 with a
   read-buffer line available, or while its ECC line has any read pin. The
   models instead block the close on a read of the same line, and on a pin
   of the entry itself.
5. A later write to a closed line waits in W1 until its hazard entry is
   released. A full hit on a closed entry does not wait, until the entry is
   sent, and any other read of the line waits at R2 until the release.
6. The hazard entry and the buffer entry are released in the same cycle,
   once the line is sent, its check bytes are stored and no full-hit copy is
   in progress on the entry. A copy never waits on RREADY.
7. A pinned ECC line is never replaced. A fill of an ECC line is not offered
   while a write-back of that line has a command or beat not yet accepted.
8. Every read waits at R2 while an older burst with its ID has an unmerged
   partial hit on any line. The models hold only reads of the same line.
9. The scheduler completes commands to one line in acceptance order, and its
   read data includes every write that it accepted earlier. Commands to
   different lines may complete in any order.
10. A write's B response is released once all its beats have passed W2, so a
    read issued after the response sees the write.
11. Port 0 and port 1 of a macro never address one row in the same cycle.

Flush
=====

A flush closes every entry and keeps closing entries allocated while it runs.
Once the write buffer is empty it writes back every dirty ECC line. It
completes when the buffer is empty, no ECC line is dirty or loading, the
check-byte queue is empty, and no write command or beat is queued or waiting
for acceptance. The request and its completion cross between the clocks as a
toggle pair, and ``STATUS.FLUSH_BUSY`` is set while they differ. A flush is
what makes DRAM consistent before ``rst_n``, because dirty check bytes of
lines already written are lost in a core reset.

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
stitched after global placement. With the 13,751 flops of the first synthesis
a chain holds about 1,719 flops, and one load at 20 MHz takes 1,719 x 50 ns =
86 us. ``scan_en``
drives the test enable of the clock gates, so gated entries shift. ``test_mode``
selects ``clk`` for the ``clk_cfg`` domain through ``wcb_clock_mux``, so every
chain shifts on one clock, and it bypasses the reset synchronizers so that
the resets are controlled from their pins. During shift, ``test_mode`` is 1
and both resets are held high.

Floorplan
=========

Outline
-------

The outline follows from the macro area, the cell area of the first synthesis
at ``WB_LINES`` 40 and the 44% starting utilization, counted over every
instance including the macros. It is frozen at RTL freeze.

============================================ ==========================================
Item                                         Value
============================================ ==========================================
sky130_sram_1kbyte_1rw1r_32x256_8            479.78 x 397.5 um = 190,713 um2, 9 used
sky130_sram_2kbyte_1rw1r_32x512_8            683.1 x 416.54 um = 284,538 um2, 1 used
macros                                       2.001 mm2
synthesized cells                            0.630 mm2 (2.631 mm2 with the macros)
scan flop swap                               13,751 x 6.26 um2 = 0.086 mm2
tap cells                                    about 0.10 mm2
cells and taps                               0.630 + 0.086 + 0.10 = 0.82 mm2
total                                        2.001 + 0.82 = 2.821 mm2
core at 44%                                  2.821 / 0.44 = 6.41 mm2
core at 1.6:1                                sqrt(6.41 x 1.6) = 3.202 mm by 2.001 mm
core snapped to 6,962 sites and 736 rows     3,202.52 x 2,001.92 um = 6.411 mm2
utilization of the snapped core              2.821 / 6.411 = 44.0%
core margin                                  10 um, rounded up to whole sites and
                                             rows: 10.12 um east and west, 10.88 um
                                             north and south
die                                          3,222.76 x 2,023.68 um = 6.522 mm2
die aspect ratio                             1.593
============================================ ==========================================

The scan swap replaces each of the 13,751 flops by a mux-D scan flop, about
6.26 um2 larger. One tapvpwrvgnd_1 cell (1.25 um2) is placed every 14 um in a
checkerboard, which is one every 28 um along each row, so the full rows would
hold 736 x 3,202.52 / 28 = 84,200 taps (0.105 mm2). Rows cut at the macros
hold fewer. The padding rule adds spacing but no instance, so it does not
count in the utilization.

Before synthesis the cells and taps were estimated at 0.54 mm2 from the
requirements' 37,000 instances. The measured count is about 1.8 times that
(see Parameters), the cells and taps take 0.82 mm2, and the core is 11%
larger than the 5.771 mm2 derived from the estimate.

Macro placement
---------------

The macros stand in two rows with a central channel between them, where the
logic sits, and a strip of 150 um between each row and the core edge. Each
macro is placed where the gap between its east ring sides (``vccd1`` and
``vssd1``) falls on a reserved met4 track, skipping tracks whose neighbouring
gaps hold a core strap, so that both ring sides lie between reserved tracks
and a strap pair reaches them in line. The search starts 140 um (north) and
100 um (south) east of the core edge and, for each next macro, 60 um east of
the previous one, so the gaps grow to 62 to 73 um. The rows keep the west
positions that they had in the first floorplan, and the wider core adds its
room at the east end, beside the scheduler pins. The coordinates below follow
from that rule and the ring positions in the macro LEF. They are the lower
left corners in die coordinates, in um.

================= ========= ========= ======= ======
Instance          x         y         Orient  Row
================= ========= ========= ======= ======
``u_wb_be``       154.81    1465.30   MX      north
``u_wb_data0``    706.81    1465.30   MX      north
``u_wb_data1``    1258.81   1465.30   MX      north
``u_wb_data2``    1810.81   1465.30   MX      north
``u_wb_data3``    2362.81   1465.30   MX      north
``u_rb_data0``    113.41    160.88    R0      south
``u_rb_data1``    660.81    160.88    R0      south
``u_rb_data2``    1212.81   160.88    R0      south
``u_rb_data3``    1764.81   160.88    R0      south
``u_ecc_store``   2306.69   160.88    R0      south
================= ========= ========= ======= ======

================================ ===========================================
Figure                           Derivation
================================ ===========================================
core                             x from 10.12 to 3,212.64, y from 10.88 to
                                 2,012.80
north row                        y = 2,012.80 - 150 - 397.50 = 1,465.30,
                                 x from 154.81 to 2,842.59 (5 x 479.78 plus
                                 gaps of 72.22)
south row                        y = 10.88 + 150 = 160.88, x from 113.41 to
                                 2,989.79 (4 x 479.78 + 683.10 plus gaps of
                                 67.62, 72.22, 72.22 and 62.10)
north strip, south strip         150 um each inside the core
channel                          2,001.92 - 2 x 150 - 397.50 - 416.54
                                 = 887.88 um (906.92 um over the read buffer)
west strip                       154.81 - 10.12 = 144.69 um north,
                                 113.41 - 10.12 = 103.29 um south
east strip                       3,212.64 - 2,842.59 = 370.05 um north,
                                 3,212.64 - 2,989.79 = 222.85 um south
keep-out                         150 x 150 um at the northeast die corner,
                                 x above 3,072.76 and y above 1,873.68
clearance to the keep-out        north row ends at x = 2,842.59 and y =
                                 1,862.80, 230.17 um and 10.88 um clear
================================ ===========================================

A halo of 32 um each side of a macro across the rows, and 10 um along them,
keeps cells out of the macro gaps, which are left to the buses that pass
them.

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
on met3 and met4 only, apart from pin access, which is taken as any shape
within one row height (2.72 um) of a pin of the net. Scan flops, 4:1
multiplexers and cells with four or more inputs get one site (0.46 um) of
padding on each side.

The static IR drop of the block's own grid must stay within 3% of the supply
on each rail, with 8 mW for each macro. The ten macros draw 80 mW, about
44 mA at 1.8 V. The logic's share is taken from the workload run's activity.

Clocking
========

``clk`` enters on the south edge at the centre of the gap between
``u_rb_data2`` and ``u_rb_data3``, at die x = 1,728.9 um, 117.5 um east of the
edge's middle (1,611.38 um). The trunk rises through the gap into the channel
without detour, because the middle itself lies under ``u_rb_data2``. The
farthest sinks are the west ends of the north strip, about 3.7 mm of
Manhattan distance from the pin (1,718.8 um west and 2,012.8 um north). The
tree is built to a skew of 0.6 ns and an insertion delay of 3.5 ns at most,
both measured over every register and every macro clock pin by the project's
script. Insertion across the first outline, about 3.5 mm from pin to the
farthest sink, was estimated at 3.4 to 3.9 ns, and the outline from synthesis
is about 5% larger each way, so insertion is a risk until the first clock
tree is measured. The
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
copy to port 1 (estimate)       from the full-hit copy register through about 450 um of
                                wire in a macro gap to the address pins, which sit partly
                                on the far edges of each macro, within 13.333 - 0.4 =
                                12.93 ns less macro setup. The tag compare and
                                classification end at the R2 commit, a cycle earlier.
tag lookup loop                 6.5 ns of logic from the address register through the
                                compare of every tag to the update of the entry, within
                                12.93 ns. The address register is copied four ways, each
                                copy driving a quarter of the entries.
hazard check                    one cycle from the W1 register to the stall decision,
                                against 16 entries and the close attempted in that cycle.
clk to clk_cfg and back         13.333 ns, single cycle.
=============================== ===========================================================

The SRAM figures rest on the only model available, which is typical (1.8 V,
25 C). The constraints add a derate of 10% early and late to the macros' cell
delays, on top of the 5% applied to every cell. Every figure derived from the
SRAM model is an estimate until a slow-corner model exists.

Sizes and margins
=================

Derived figures come from this document. Measured figures come from the first
synthesis, from simulation of the RTL, or from the run records where a run is
named.

====================================== ======================= ============================
Figure                                 Value                   Margin
====================================== ======================= ============================
cells                                  65,316, of which 13,751 about 1.8 times the
                                       flops (first synthesis, requirements' estimate of
                                       ``WB_LINES`` 40)        37,000
starting utilization                   44.0% of the snapped    set from first synthesis
                                       core
met3 tracks in the channel             1,305 for about 550     58% free
                                       bus bits
met3 tracks in a strip                 220 for about 175       about 20% free, the
                                       signals at the west     tightest routing figure
                                       end of the north strip  (estimate)
full-line write throughput             888.9 beats per 1000    0.1%, no idle cycle allowed
                                       cycles, 888 measured
full-hit latency                       6 cycles, 6 measured    none
scan load                              1,719 flops, 86 us      not a limit
SRAM read capture                      5.74 ns for wire and    estimate, typical model
                                       setup
====================================== ======================= ============================

Cells by unit
-------------

The table below gives the synthesized netlist by unit of the top. It is
generated by ``scripts/unit_sizes.py`` with the command
``python3 scripts/unit_sizes.py build/pesaro_wcb/synth/pesaro_wcb.v``, which
reads cell areas from the sky130_fd_sc_hd slow Liberty and macro areas from
the SRAM LEF. The rows were made from the synthesis of run r13, 66,749
cells (66,739 standard cells, 10 macros and 13,949 registers). A wrapper row
contains its macro. The totals equal the whole netlist, and the script fails if they do
not.

Synthesis flattens the design and keeps unit names on registers, macros and
clock gates only (14,000 cells). Every other cell is given to the unit that
most of its fan-in and fan-out belongs to, and each register shares its
weight among its loads. Cells at a unit border are therefore placed
approximately. Parts of the compare banks of ``u_tag_cam`` are counted in the
units that own the compared address (``u_merge``, ``u_axi_rd`` and
``u_evict``), so the tag CAM row is low and those rows are high. The SRAM port
multiplexers of the top are counted in the wrappers and the units around
them, so the row of the top is nearly empty.

==================== =================== ====== ========= ========== ======
Instance             Module              Cells  Registers Area (um2) Share
==================== =================== ====== ========= ========== ======
``u_ecc_store``      ``wcb_sram_512x32`` 148    33        285,836    10.8%
``u_wb_data2``       ``wcb_sram_256x32`` 203    33        192,658    7.3%
``u_wb_data3``       ``wcb_sram_256x32`` 192    33        192,608    7.3%
``u_wb_data1``       ``wcb_sram_256x32`` 184    33        192,538    7.3%
``u_wb_data0``       ``wcb_sram_256x32`` 170    33        192,537    7.3%
``u_rb_data2``       ``wcb_sram_256x32`` 117    33        192,056    7.3%
``u_rb_data3``       ``wcb_sram_256x32`` 114    33        192,046    7.3%
``u_rb_data0``       ``wcb_sram_256x32`` 118    33        192,028    7.3%
``u_rb_data1``       ``wcb_sram_256x32`` 119    33        192,024    7.3%
``u_wb_be``          ``wcb_sram_256x32`` 100    17        191,675    7.3%
``u_rd_order``       ``wcb_rd_order``    15,639 3,199     150,134    5.7%
``u_ecc_cache``      ``wcb_ecc_cache``   14,980 2,906     140,963    5.3%
``u_rd_fill``        ``wcb_rd_fill``     8,721  2,365     90,155     3.4%
``u_tag_cam``        ``wcb_tag_cam``     8,165  1,454     73,265     2.8%
``u_sched_if``       ``wcb_sched_if``    3,787  774       35,902     1.4%
``u_hazard``         ``wcb_hazard``      3,362  756       31,519     1.2%
``u_merge``          ``wcb_merge``       2,639  673       27,585     1.0%
``u_axi_wr``         ``wcb_axi_wr``      1,772  551       20,975     0.8%
``u_axi_rd``         ``wcb_axi_rd``      1,804  295       15,725     0.6%
``u_evict``          ``wcb_evict``       1,891  95        14,115     0.5%
``u_csr``            ``wcb_csr``         1,305  344       14,057     0.5%
``u_err_collect``    ``wcb_err_collect`` 1,194  217       11,600     0.4%
own logic of the top ``pesaro_wcb``      17     0         84         0.0%
``u_cfg_reset``      ``wcb_reset_sync``  4      3         74         0.0%
``u_core_reset``     ``wcb_reset_sync``  3      3         70         0.0%
``u_cfg_clock``      ``wcb_clock_mux``   1      0         11         0.0%
total                                    66,749 13,949    2,642,240  100.0%
==================== =================== ====== ========= ========== ======

The macros take 2.001 mm2, or 76% of the cell area. Four units hold 71% of
the standard cells, and none of them scales with ``WB_LINES`` except the
tag CAM.

=================== ==============================================================
Unit                What the cells serve
=================== ==============================================================
``u_rd_order``      64 read-buffer line records (next line, ready beats, word
                    errors), the 16-entry burst table and the 4-beat R queue,
                    with the 64-way selection of a record for each R beat
``u_ecc_cache``     32 fully associative 20-bit tags with their sub-block valid,
                    dirty and pin state, the fill and write-back line registers
                    of 512 bits each, and the check-byte queue
``u_rd_fill``       64 read contexts and the S0 to S5 data pipeline with the
                    decoders and correctors of each 128-bit beat
``u_tag_cam``       40 entries of a 23-bit line address with beat-written and
                    beat-full bits, the W2 and R2 compare banks against every
                    entry, and the free-entry choice
``u_sched_if``      the 4-beat W queue, the command and job queues, and the two
                    64-bit encoders of the write data
``u_hazard``        16 entries of a 23-bit line address with poison bits, each
                    matched against every new write in one cycle
=================== ==============================================================
