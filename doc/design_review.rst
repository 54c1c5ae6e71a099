========================
Pesaro-WCB design review
========================

The plan was checked before design work by working concrete cases through
it. Rows DR-1 to DR-13 are the faults shown then, and rows SR-1 to SR-6 come
from a second reading of the plan. Each fix is part of the Pesaro-WCB
specification and interface. Coverage marked planned does not exist yet. The bench
runs named below all pass on the RTL and bench of commit 139de80.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A fully dirty ECC line is 16 rows of the 32-bit ``u_ecc_store``, so its
       write-back holds the write data channel for 16 cycles (667 beats per
       1000 cycles). An ECC fill returns four beats in four cycles without a
       ready, while port 0 takes 32 bits a cycle.
     - serious
     - 512-bit fill and write-back registers in ``wcb_ecc_cache``, one fill
       in flight.
     - bench run test=workload (``write_beats_per_kcycle`` 888, at least 888),
       bench run test=ecc_errors (back-to-back ECC fills)
   * - DR-2
     - A master writes a full line, gets B and reads it back. The line was
       closed at once and stands in the hazard table, so the read waits,
       misses and takes far longer than 6 cycles.
     - serious
     - R2 looks up closed entries too, and a full hit on a closed entry does
       not wait on the hazard table.
     - bench run test=read_hit (``read_hit_latency_cycles`` 6, at most 6)
   * - DR-3
     - A reused entry reads the old line's byte enables, so a later
       read-modify-write fills nothing and a read is taken as a full hit on
       old data. A third beat to one row two cycles after the first misses a
       single forwarding register.
     - serious
     - Beat-written flops cleared on allocation, two forwarding registers,
       enables read in W3 and written in W4.
     - bench run test=partial_rmw (reuse after a full line, rows r, s, r in
       consecutive cycles)
   * - DR-4
     - A read miss is overtaken by a write that fills and evicts the same
       line, so old data is checked against new check bytes. Thirty-three
       reads to lines 512 B apart replace an ECC line whose read is still
       outstanding.
     - serious
     - No entry is closed while its ECC line has a read pin, which covers a
       DRAM read of its own line. ECC lines are pinned from R3 until the
       return has merged, and by a read-modify-write until its check bytes
       are stored.
     - bench run test=evict_reads (read miss with a full-line write to the
       line, 33 reads with a row-hit-first scheduler), Murphi line model
   * - DR-5
     - Two misses in consecutive cycles both take the free entry chosen
       ahead, and the first write is lost after its B.
     - serious
     - The next free entry is chosen with the current choice masked out.
     - bench run test=alloc, Murphi pipeline model
   * - DR-6
     - A double error in a word that a partial write does not cover is
       re-encoded with good check bytes, and a later read returns corrupt data
       with OKAY.
     - serious
     - The word is written with poisoned check bytes and logged as POISON.
     - bench run test=partial_rmw (double error under a read-modify-write,
       then SLVERR on a read)
   * - DR-7
     - A full hit sends beat 0 while RREADY is low. The unpinned entry times
       out, is evicted and reused, and beat 1 returns another line's data.
     - serious
     - Full hits copy their beats into their read-buffer line and pin the
       entry until copied. No pin waits on RREADY.
     - bench run test=read_hit (RREADY low past the idle timeout and a
       flush)
   * - DR-8
     - ``rst_n`` alone in mid-transfer leaves the scheduler with half a line
       and a read outstanding, and the fabric with half a burst.
     - serious
     - The fabric master and the scheduler are reset with ``rst_n``. A read
       return with no outstanding tag is dropped and logged as STRAY.
     - bench run test=reset_core (partners reset with it, stray return after
       the reset)
   * - DR-9
     - Two single-bit errors in one ``clk`` cycle, sent as toggles to
       ``clk_cfg``, cancel and are never counted.
     - serious
     - ``wcb_err_collect`` keeps saturating counts with the first error's log
       fields, and ``wcb_csr`` collects them by request and acknowledge.
     - bench run test=ecc_errors (stuck DRAM bit, two corrected errors a
       cycle)
   * - DR-10
     - ``rst_cfg_n`` alone clears a toggle receiver while the sender's
       toggle stays 1, so an error is logged that never happened, or one in
       flight is lost.
     - serious
     - Each side clears its senders and receivers while the other is in
       reset. A transfer in flight is dropped, as the interface states.
     - bench run test=reset_cfg (each cycle of a transfer between the
       clocks)
   * - DR-11
     - A reserved met4 track in five falls on at least 20 SRAM met4 pins
       wherever the macros are placed.
     - serious
     - The reserved-track blockage covers the block outside the macro
       footprints and stops one met4 spacing short of them. A pin on a
       reserved track is reached by a via3 inside the macro, for which the
       run-time LEF's met3 obstruction is clipped to the macros' own supply
       ring. Macro x offsets keep the ring sides used for power between
       reserved tracks.
     - routed-database rule audit (61 to 67 shapes in run r08, 0 from run
       r10 on), sign-off routing, DRC and LVS (clean in run r10)
   * - DR-12
     - With scan flops, padding and taps the cells come to 45.5% of the
       plan's core, not 44%.
     - minor
     - The core is sized from the first synthesis's measured area with scan
       flops and taps (3,202.52 x 2,001.92 um, 44.0%).
     - floorplan target script: 43.4% at the start (run r05, in CI)
   * - DR-13
     - The read port's address pins sit partly on the far edges of each
       macro, adding about 450 um of wire to the R2 to port 1 path of the
       six-cycle hit.
     - minor
     - Budgeted in the R2 path, with tracks kept in the macro gaps.
     - placed timing: +0.92 ns at the slow corner after detailed placement
       (run r05); routed sign-off timing +0.60 ns (run r08)
   * - SR-1
     - ``rst_n`` discards dirty check bytes of lines already in DRAM, so
       later reads check new data against old check bytes.
     - serious
     - A flush also writes back every dirty ECC line and reports completion
       in ``STATUS.FLUSH_BUSY``. Lines written since the last completed flush
       are undefined after ``rst_n`` until fully rewritten.
     - bench run test=csr (flush completion), bench run test=reset_core
       (flush, then ``rst_n``)
   * - SR-2
     - The hazard entry is released while its closed buffer entry is still
       pinned, and a waiting write then finds the entry closed at W2.
     - serious
     - The buffer entry is freed and its hazard entry released in the same
       cycle, once no pin remains. After the last beat is accepted, new reads
       of the line wait instead of pinning.
     - bench run test=evict_reads
   * - SR-3
     - An ECC fill overtakes the write-back of the same ECC line and brings
       back stale check bytes.
     - serious
     - A fill is not offered until any pending write-back of its line has
       been fully accepted.
     - bench run test=ecc_errors, Murphi line model
   * - SR-4
     - An asynchronous reset of one domain changes flops that the other,
       still running domain reads between its clock edges.
     - serious
     - Those flops take their domain's reset synchronously from the
       synchronizer, so the paths stay timed. The added cycles are in the
       minimum reset lengths.
     - bench runs test=reset_core, test=reset_cfg and test=reset_both; the
       paths are timed in the routed sign-off (run r08, slack met)
   * - SR-5
     - Two reads with the same ID return a new value and then the old one,
       when the younger full hit reads the buffer before the older partial
       hit merges after a later write.
     - serious
     - Every read is held at R2 while an older burst with the same ID has a
       partial hit on any line that has not merged.
     - bench run test=evict_reads
   * - SR-6
     - A buffer row is read and written in the same cycle, which the SRAM
       does not define.
     - serious
     - The two ports' rows are compared and one side is held a cycle.
     - bench run test=alloc (the testbench's SRAM model flags the case)

Closure review
==============

A reading of the signed-off block of run r11 found the faults below, and
the cases written for them found more. Each row gives the case that showed
it. Rows CR-3 to CR-5 change the
architecture, and the hold of CR-3 was read against the requirements and
the plan by a reviewer who had no part in it, whose findings are rows CR-4
and CR-5.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - The locked read-latency goal named a figure that the bench does not
       print, so run r11 judged no bound on the full-hit latency.
     - moderate
     - The limits name ``bench_read_hit_latency_cycles``, and the die area
       frozen at RTL freeze is a goal too.
     - goals check of runs r12 and r13 (both goals listed as judged)
   * - CR-2
     - Scan shift of the routed netlist of run r11 enabled the SRAMs while
       patterns passed through the flops in front of their chip selects: 52
       same-row reads and writes in the memory models. The check counted
       them and passed.
     - moderate
     - Every chip select is held inactive while ``scan_en`` is asserted, and
       a collision report now fails the scan shift check.
     - scan shift check (fails on the netlist of run r11, passes in run r13)
   * - CR-3
     - Steady reads over one 512-byte region kept a read pin on its ECC line,
       so the close of an open entry in that region waited 4,057 cycles and
       came only when the reads stopped. After a hold was added, the flush
       still waited, because returning reads took the ECC store's read port
       in every cycle and the write-back register never loaded.
     - serious
     - A close refused only by reads for 64 cycles holds new reads of its
       ECC line before their lookup. No new data read command is presented
       while a write-back register loads. The bounds are in the interface
       (Closes under read traffic).
     - starve case of bench run test=evict_reads (close 121 cycles and
       flush 256, failing at 4,057 and 4,080 before), close model runs
       close_flush and close_low_water with their counterexample runs
   * - CR-4
     - With the hold of CR-3, a master that streams writes to the waiting
       entry's own line kept reads of that ECC line, and every read behind
       them, held for as long as the writes went on (a unit simulation held
       reads for 1,933 of 2,000 cycles).
     - serious
     - The hold ends when a write of the entry's line refuses the close.
     - hold-under-writes case of bench run test=evict_reads (a read waited
       2,084 cycles with the fault put back, at most 250 without)
   * - CR-5
     - A full hit of a held ECC line waits for the hold, beyond the 6-cycle
       full-hit bound.
     - moderate
     - Counted as contention in the interface (Full-hit latency), as the
       requirements allow.
     - none beyond the bound's wording
   * - CR-6
     - Four mutants survived run r11. Mutants 7 and 28 keep one ECC slot
       pinned and slow its closes or its replacement without breaking data.
     - moderate
     - Mutants 24 and 27 change only timing that the interface leaves free,
       which it now says.
     - ECC slot case of bench run test=alloc, which fails on mutants 7 and
       28
   * - CR-7
     - The flow read its constraints before the parasitics, so the port
       budgets' reference register came from an unloaded tree, 75 ps late.
       The flow's hold figure was 65 ps above the sign-off's on the layout of
       run r11.
     - moderate
     - Constraints are read after the parasitics, each corner is extracted
       on its own, and shift hold is reported.
     - trial t1 (flow 0.093 ns, sign-off 0.096 ns at ff)
   * - CR-8
     - ``make signoff`` recorded its own figures, so the record check never
       compared a run with the committed ones.
     - minor
     - A separate ``make record`` target renews the figures.
     - record check of run r13
   * - CR-9
     - The IR check fed the grid every 50 um for each net, denser than a
       chip's upper grid, so the 0.12% drop asked more of the chip than it
       needs.
     - minor
     - Feed points every 200 um for each net, stated in the integration
       notes as the block's requirement on the chip.
     - ir check of runs r12 and r13
   * - CR-10
     - Two reads with RREADY high can stop for good: a burst that has sent
       its first beat waits at R2 for a read-buffer line while every other
       line belongs to a burst that cannot start until it ends.
     - serious
     - A burst starts only when the read buffer can hold every line it has
       yet to visit (specification, Read pipeline).
     - read-buffer-full case of bench run test=alloc (failed on the RTL of
       run r11, passes since)

Release 1.1 review
==================

The fair tracking of release 1.1 (interface, Closes under read traffic) was
first put into the close model and then read against the requirements and
the plan by a reviewer who had no part in it, before its RTL was written.
The reviewer ran the close model with changed constants, and read no RTL.
Each finding is a row below; FR-9 came later, from the ECO's timing work.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FR-1
     - Entry 3 waits on reads of region P, then P's reads stop. Entry 5,
       held back by region Q, is refused at cycle 0 but cannot start a
       tracking, because entry 3 comes first, until entry 3's next attempt
       about one pass later. Entry 5 is then closed by about 306 + D, not
       192 + D.
     - moderate
     - The interface bound counts one pass for the first tracking (312 + D
       for an entry with nobody tracked ahead of it).
     - derivation only; the close model has one ECC line, where a pass is
       six cycles, and no bench case drives it
   * - FR-2
     - An entry behind 39 others that take the tracking in turn waits up to
       about 40 x (312 + D) cycles.
     - moderate
     - The interface states 312 + D + k x (432 + D), 17,160 + 40 x D at
       k = 39, and 12,480 + 40 x D in a flush.
     - close model run close_three (three entries, two flickering), which
       passes at its derived bound of 101 cycles; the 40-entry figure is
       derived
   * - FR-3
     - ``make model`` still expected close_flicker to give its
       counterexample, which the fair rule removes.
     - minor
     - close_flicker is a run that must pass, and close_unfair keeps the
       counterexample with the rule taken out.
     - ``make model``, 28 runs with their expected verdicts
   * - FR-4
     - A close refused because the ECC cache has no slot to give is refused
       neither by reads nor by a write. A master that keeps 32 other regions
       read round robin holds every slot pinned, so an entry of a 33rd
       region is never closed, not even by a flush, and a tracked entry
       whose ECC line is not cached keeps the tracking for good. Release 1.0
       has the same fault.
     - serious
     - A miss with no slot to give counts as a refusal by reads, and once
       the tracked entry has found no slot, R1 holds every read
       (``read_hold_all``) until the tracking ends (interface, Closes under
       read traffic).
     - case slot_refused of bench run test=evict_reads, which fails on the
       RTL without the fix (``make cases``): a partial line waits for a
       flush while 31 slots hold dirty lines whose write-back cannot start,
       because the scheduler holds the write data of the last region's
       write-back, and steady reads of that region pin the last slot. The
       close comes 267 to 297 cycles after the FLUSH write with the fix.
       Reads alone do not show the fault: the burst table's 16 entries leave
       gaps of about 10 cycles in the read pins of 32 regions, in which an
       attempt finds a slot; the case's second part checks the bounds
       there.
   * - FR-5
     - An attempt refused by the hazard table clears the entry's waiting
       bit, which can cost the entry one more pass.
     - minor
     - Kept as specified, because a bit kept by an entry that the hazard
       table refuses would hold back every waiting entry after it.
     - derivation only; the close model has neither refusal
   * - FR-6
     - The close model's close bound of 40 cycles does not grow with the
       number of entries.
     - minor
     - The three-entry run close_three checks its own derived bound.
     - close model runs close_three and close_three_unfair
   * - FR-7
     - A refused attempt of an entry that lost its eligibility after its
       pick starts a tracking that ends in the next cycle. A write refusal
       sends the entry behind the others (CR-4). A set and a clear of one
       waiting bit in the same cycle, the reset of the mask and pointer and
       the pointer's wrap after entry 39 must follow the model.
     - minor
     - The one-cycle tracking only moves the pointer past that entry. The
       RTL clears before it sets, resets both with ``rst_n`` and wraps the
       pointer at 39.
     - RTL of the patch; bench run test=evict_reads with the close_flicker
       case
   * - FR-8
     - The rule adds 40 waiting flops, a 6-bit pointer and a cyclic priority
       test beside the release's worst path (0.389 ns from the close
       attempt's line into the tag-CAM clock gates).
     - moderate
     - The priority test reads registers only, and the pointer follows the
       tracked entry in every tracked cycle rather than at its end.
     - timing of the ECO's layouts in runs r14, r15 and r16, which miss setup at ss by 0.158, 0.160 and (run r16) 0.275 to 0.571 ns, in r16 on paths from the close attempt's line into the new tracking's registers; with FR-9, layout G4/3 of run r17 passes setup at ss by 0.172 ns in the sign-off, layout H of run r18 by 0.261 ns
   * - FR-9
     - Found in the ECO's timing work of run r17, not by the reading above.
       With the waiting bits, the count, the tracked entry and its line all
       loaded from the attempt's refusal in the attempt's own cycle, the
       patch needs the close attempt's compares without ``wait_valid``, of
       which release 1.0 has no net, so its synthesized copy of the compares
       stood ahead of the inputs of six registers (FR-8, run r16).
     - moderate
     - The count, entry and line load as in release 1.0, at every attempt
       refused only by reads while nothing is tracked; they are read only
       while an entry is tracked, and a tracking starts in a cycle that
       loads them. An attempt's outcome reaches its waiting bit one cycle
       later through ``outcome_valid``, ``outcome_refused`` and
       ``outcome_entry``, which keeps the rule since two attempts are never
       in consecutive cycles. Only ``outcome_refused`` reads a copy of the
       compares; the tracking's start takes the release's net of
       ``~wait_valid & read_refused`` (``eco/eco1_take.txt``, proved by the
       equivalence checker with every net taken from the layout).
     - assertion ``attempt_spacing`` in wcb_evict, in every bench run; the
       twelve bench runs pass on the changed patch with the close figures of
       the patch before it (close_flicker 160, 213, 169, 166, 172 and 172
       cycles, region reads 118, flush 248), and the sign-off's mutants and
       coverage pass on it (survivors 25 and 28, as before; ``signoff run
       --only lock,design,bench,mutants,coverage`` on commit ``843f830``).
       The close model is unchanged: it has no cycle timing of attempts.

Faults at the ports
===================

PF-1 to PF-4 were shown by cases driven at the ports of release 1.0's RTL
with the close tracking, and are mended in the RTL of release 1.1. PF-5 was
shown at the ports of release 1.1 and is mended in release 1.2. Each case
fails on the RTL without its mend and passes with it (``make cases``, in CI).

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PF-1
     - The ECC cache chose its victim from registered pin and state bits,
       so a slot that a read was granted at R3, or that a close's acquire
       hit, was given to the other requester in the same cycle: a read
       returned another line's bytes, and a close stored its check bytes
       into another region's ECC line.
     - serious
     - R3 takes no slot in a cycle with a close attempt, and the acquire
       does not depend on the fill's allocation; assertion
       ``victim_unshared``.
     - case victim_race of bench run test=ecc_errors
   * - PF-2
     - With all 40 entries open, a write to one of their lines waited in W1
       for a free entry, and every write behind it, until a flush.
     - serious
     - The idle W2 compare bank looks up the held beat's line, and a hit
       lets it go.
     - case open_merge of bench run test=alloc
   * - PF-3
     - A read tag was outstanding from arbitration into the command queue,
       so a stray return on the tag of a command presented but not accepted
       was taken as the data of a read, a read-modify-write fill or an ECC
       fill.
     - serious
     - A tag is outstanding from its command handshake; the three units
       wait in queued states until it.
     - case stray_tag of bench run test=csr
   * - PF-4
     - After a completed flush, ``rst_cfg_n`` alone showed the core a flush
       for one cycle, which closed every open entry; ``rst_n`` alone let
       FLUSH_BUSY read 1 in the same way.
     - moderate
     - The core's flush is gated by the configuration side's reset, and
       FLUSH_BUSY by the core's.
     - case cfg_reset_flush of bench run test=reset_cfg; the FLUSH_BUSY half
       has no bench case
   * - PF-5
     - Partial writes over 40 regions, more than the 32 ECC lines, kept a
       read-modify-write fill pending at every idle cycle of the fill engine,
       which served it ahead of a read waiting at R3 for its ECC fill. That
       read and every read behind it got no data command in 27,000 cycles
       of writes. With the engine shared in turn, reads still waited up to
       3,054 cycles at R1 behind a tracked close that found no slot, while
       other closes took each slot that a write-back freed (run r21, probe
       with nine reads).
     - serious
     - The fill engine serves reads and read-modify-writes in turn. While a
       read misses, or a tracked entry waits for a slot, no other close takes
       a replaceable slot, so the read or the tracked entry takes the next
       one.
     - case read_starve of bench run test=partial_rmw (eight reads within
       1,000 cycles each; 292 to 654 cycles in run r21)

Open risks
==========

Two risks were raised without a failing case. The clock insertion delay
across a die this size is estimated at 3.4 to 3.9 ns against the 3.5 ns
limit, and it is measured from the first clock tree. The tree laid by
script gave 3.52 ns of insertion and 0.63 ns of skew at the slow corner in
run r09, where one tap drove leaves far apart, and 3.20 ns and 0.43 ns in run
r10 and r11, once such taps were split. On release 1.1's RTL the same tree
first gave 3.71 ns and 0.75 ns, where the crowded south middle left one tap
with sinks 1,140 um apart, and 3.13 ns and 0.44 ns once taps could take more
sinks and a slow tap was split into more parts (run r20). The north strip carries about 175 signals on 220 met3 tracks at its
west end, an estimate. Global routing ends with no overflow in every run since
r07.

Known weaknesses
================

These were found by reasoning, by probing the testbench or by the
independent reading of the closure changes. None has a failing case on the
design as it stands.

- Release 1.0 tracks the first entry refused by reads. Under the low-water
  rule an entry whose eligibility comes and goes can take the tracking back
  at each of its attempts, so another entry held back by reads is never
  tracked (close model run close_unfair). Release 1.1 passes the tracking
  on in entry order (FR-1 to FR-8).
- Release 1.0 does not track a close refused because the ECC cache has no
  slot to give (FR-4). In release 1.1 an entry that first meets read pins
  and later finds no slot is closed within 192 + D of that later attempt,
  with D over every read looked up before the hold of every read, as the
  interface states. The bench does not drive that order.
- The functional ECO of runs r14 to r19, which brought the close tracking
  into the routed layout of release 1.0, is not used: release 1.1 is laid out
  afresh from its RTL. Its scripts are kept, and its weaknesses are recorded
  in the records of those runs.
- With no free entry, a beat to a line with an open entry leaves W1 two
  cycles later than with one (PF-2).
- The FLUSH_BUSY half of PF-4 (a STATUS read during ``rst_n`` alone after a
  completed flush) has no bench case; it was seen only in a throwaway run.
- While a read misses the ECC cache, a close that needs a replaceable slot
  is refused as finding no slot (PF-5), so a read miss can start a tracking
  and, 64 cycles later, the hold of every read. The interface bounds a read's
  wait in fills, not in cycles. The case read_starve checks 1,000 cycles,
  derived in the testbench for its scheduler latency of 60 cycles, and its
  check of the gaps between B responses uses the same loose bound.
- The flush bound in the interface covers one open entry held back by reads
  and one dirty ECC line. With several dirty ECC lines the loads follow one
  another, each waiting for the reads accepted before it, and no bound is
  stated. Its fixed terms are pipeline budgets checked by simulation only.
- While an ECC write-back register loads, no new data read command is
  presented, also outside a flush. The effect on read latency under mixed
  traffic was not measured. A data read that had entered the command queue
  before the load began is still presented during the load, as the
  interface states.
- The close model leaves out writes, ECC fills and the hazard table, so the
  end of the hold on a write refusal (CR-4) is checked by the bench alone.
- A read held at R2 behind an older partial hit of its ID holds the reads of
  every ID behind it.
- Mutants 24 and 27 of run r11 (25 and 28 of run r13: one burst-table
  compare and a zero-strobe beat waiting for the merge) survive, because
  they change only timing that the interface leaves free.
- Two directed sweeps of the bench (read-buffer line reuse after a full-hit
  copy, and release of an entry while a copy is in flight) still do not
  catch their faults once the RTL's assertions for them are removed, after
  stronger stimulus (a nearly full read buffer, returns held back and let go
  around the copy). Probes showed that the stimulus does not reach either
  fault's window, and the faults are caught by the assertions alone.
- The read-buffer rule of CR-10 is not exercised with a WRAP burst that
  spans more than one line or an INCR burst that crosses 4 KB; its line
  count for those rests on reasoning and on an assertion.
- The size table by unit places the cells at unit borders by their wiring,
  since synthesis keeps unit names on registers only. A synthesis that kept
  every module boundary put 10% of the cells in another unit.
- Area that serves no function, found by a synthesis with free registers
  (1,482 cells and 9,048 um2 less): two flops of ``u_csr`` that are always
  0 (40 um2) and six flops of ``u_rd_order`` equal to another register
  (120 um2) are kept only by the register policy. The four copies of the
  tag-lookup lines in ``u_merge`` and ``u_axi_rd`` (138 flops, about 2,900
  um2) are the specification's fix of the lookup loop, and whether timing
  still needs them was not checked.
- The proof of the synthesized netlist against the RTL with free registers
  has not reached a verdict. CI proves the placed netlist register by
  register instead.
- The flow's antenna check and the sign-off's disagree on nets into a met4
  macro pin, where the sign-off credits no diode or driver diffusion. The
  flow cannot see such a miss, and the SRAM input buffers avoid it only by
  keeping those nets short.
- The ECO stage routes again every net that a router marker names. On the
  layout of run r09, with 174 markers at SRAM pins, that cleared the one
  short but made another, so the stage is proven only on layouts with few
  markers. It repairs hold in the functional mode only.
- For an output delay with a reference pin, the router's timer takes the
  reference register's late arrival for hold where the sign-off takes the
  early one, so the flow reads about 110 ps of hold pessimism on 33 shift
  outputs of ``cfg_*``. Setup at the slow corner reads 127 ps pessimistic in
  the flow, unexplained.
- The sign-off's check of the final netlist against the RTL is not a full
  proof: in run r13, 103 of 42,789 compare points (check bytes in the ECC
  cache's queue) rest on 20,000 random cycles.
- Mutants 2, 98, 100 and 104 of run r13 have bench cases now, each seen
  failing on a copy of the RTL with that mutation (the low-water choice of
  every entry, long and two-line reads behind held misses in every burst
  slot, and the drain of every entry at its last beat). The sweeps rely on
  the entry choice stepping every cycle after reset, which the ports do not
  show, and the catches of 98 and 104 are time-outs (2,000 and 3,000
  cycles), since the interface gives no bound for misses. The two-line case
  covers burst slots 3 to 15 only.
- Hold slack at sign-off is 0.075 ns (shift, ff) in run r13, on input ports
  whose budgets count from a register near the mean clock arrival.
