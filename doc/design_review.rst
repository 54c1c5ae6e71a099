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

Open risks
==========

Two risks were raised without a failing case. The clock insertion delay
across a die this size is estimated at 3.4 to 3.9 ns against the 3.5 ns
limit, and it is measured from the first clock tree. The tree laid by
script gave 3.52 ns of insertion and 0.63 ns of skew at the slow corner in
run r09, where one tap drove leaves far apart, and 3.20 ns and 0.43 ns in run
r10 and r11, once such taps were split. The north strip carries about 175 signals on 220 met3 tracks at its
west end, an estimate. Global routing ends with no overflow in every run since
r07.

Known weaknesses
================

These were found by reasoning or by probing the testbench. None has a
failing case on the design as it stands.

- No entry is closed while its ECC line has a read pin. Steady reads over
  one 512-byte region can therefore hold back closes, the low-water rule and
  a flush. Starvation is not model-checked.
- A read held at R2 behind an older partial hit of its ID holds the reads of
  every ID behind it.
- Four mutants survive because they change only timing that the interface
  does not bound: the read pins of one ECC slot, one burst-table compare, a
  zero-strobe beat waiting for the merge, and one ECC slot taken as always
  pinned.
- Two directed sweeps of the bench (read-buffer line reuse after a full-hit
  copy, and release of an entry while a copy is in flight) did not catch
  their faults once the RTL's assertions for them were removed. The faults
  are caught today by those assertions alone.
- The proof of the synthesized netlist against the RTL with free registers
  has not reached a verdict. CI proves the placed netlist register by
  register instead.
- The SRAMs are not held during scan shift, so their models report same-row
  reads and writes while a pattern shifts.
- The flow's antenna check and the sign-off's disagree on nets into a met4
  macro pin, where the sign-off credits no diode or driver diffusion. The
  flow cannot see such a miss, and the SRAM input buffers avoid it only by
  keeping those nets short.
- The ECO stage routes again every net that a router marker names. On the
  layout of run r09, with 174 markers at SRAM pins, that cleared the one
  short but made another, so the stage is proven only on layouts with few
  markers.
- Hold slack at sign-off is 0.035 ns at the fast corner in run r11, with
  the flow's hold margin of 0.1 ns at the router's extraction.
- The sign-off's check of the final netlist against the RTL is not a full
  proof: in run r11, 112 of 42,276 compare points (check bytes in the ECC
  cache's queue) rest on 20,000 random cycles.
