Model checking
==============

The line protocol and the write and read pipelines are model-checked in Murphi
with Rumur. The models were written before the RTL of ``wcb_merge``,
``wcb_hazard``, ``wcb_evict`` and ``wcb_ecc_cache`` and were later changed to
follow the rules that the RTL took (see `Changes to follow the RTL`_). Two
models are kept in ``model/``. ``make model`` builds and runs them (see
`Running the models`_). It is not part of CI.

Line model
----------

``model/wcb_line.m`` describes the messages between the fabric, the write
buffer, the hazard table, the eviction engine, the ECC cache and the DRAM
scheduler. Every handler is one atomic step, and any interleaving of the steps
is explored. A message that arrives in a state which does not expect it (a read
return with no outstanding tag, an RMW return for a hazard entry that is not
filling, an ECC fill return with no fill outstanding) is an error.

The model contains:

- writes, each of one or both halves of a line, merged in AW order, with the
  hazard check and entry allocation;
- reads of a whole line as full hit, partial hit or miss, with pins on the
  entry and on the ECC line;
- eviction of any open entry at any time (full, low-water, timeout and flush
  are not told apart), the RMW fill of a partial line, the line write and the
  check-byte update, and release of the hazard entry;
- the ECC cache with fill, replacement and the write-back register;
- a scheduler queue in which commands to one address complete in acceptance
  order and commands to different addresses in any order.

Check bytes are modelled as the write number of the data they were computed
from, so a read return whose data does not match its check bytes is a false
error or a miscorrection.

Pipeline model
--------------

``model/wcb_pipe.m`` advances W1 to W4, R1, R2, the read buffer, the eviction
engine and the scheduler by one clock cycle per rule firing. The inputs of a
cycle (a write beat, a read, the entry to close, whether a read-buffer line is
free for R2, the scheduler's acceptance of a line and one DRAM read return) are
chosen freely within the rules below. It contains the tag CAM with beat-written
and beat-full bits, the data and byte-enable macros, the two forwarding
registers, the free entry lined up one cycle ahead, the hazard table with its
sent mark, the full-hit copy into the read buffer with the pin that keeps the
entry from being freed, the ECC line pins of reads, and the return pipeline of
a partial hit, whose buffer reads come three cycles after the return (S3).

The only stalls are these:

- W1 waits while its line has a hazard entry or a close of its line is
  attempted in that cycle, while a partial-hit return is between its return
  and its buffer reads, and when no free entry will be lined up in the next
  cycle;
- R2 waits while no read-buffer line is free, while its line has a hazard
  entry and the read is not a full hit, while the full hit is on a line that
  is marked sent, and while an older read of the same ID has an unmerged
  partial hit on any line.

W2 never waits. A close succeeds only when its line is not in W2 to W4, not in
R2 with a read-buffer line free, and no read pins the line's ECC line. A read
pins the ECC line from its R2 decision until its data has merged, and both data
lines of the model share one ECC line, so a read of either line blocks the
close of the other. A full-hit copy does not block a close. The line is marked
sent one cycle after the scheduler accepts it, and the hazard entry is released
and the buffer entry freed together in the first cycle after that in which no
copy is running on the entry.

The eviction's write is masked by the buffered enables and stands in for the
RMW. This is exact when the RMW fill returns the line's DRAM contents, which
the line model checks. In the line model a close waits while a data read pins
the ECC line of the entry's line. Each data line has its own ECC line there, so
this is the same as waiting for the reads of the line itself.

Close model
-----------

``model/wcb_close.m`` checks that reads cannot hold back a close without
end. It advances R1 to R3, the DRAM reads between their grant and return,
and the pick, fetch and try steps of close attempts by one clock cycle per
rule firing. Two entries hold the two data lines of one ECC line. The inputs
of a cycle are a read of either line (a DRAM read, or a full hit while the
line's entry is open), the return of one outstanding read, the end of an
entry's eligibility under the low-water rule, and a write that opens a free
entry. A return is forced once a read has been outstanding for the stated
latency, so the scheduler answers within a bound, and a return frees its
read-buffer line at once, as a master that takes every beat does. The read
source is free to issue a read in every cycle. The ECC line stays in the
cache with every sub-block valid. The model has no ECC write-back, so a flush
ends there when both entries are closed. The write-back after the close, and
the data reads held while its register loads, are checked only by the
testbench's starve run.

Bounds are checked as counters: the cycles that an eligible entry stays
open, the cycles that a flush stays busy, and the cycles that a read waits in
R1 for a hold. ``close_flush`` starts with both entries open under a flush,
and ``close_low_water`` lets writes open entries and the low-water rule end
their eligibility at any time.

Sizes
-----

The design has 64 write-buffer entries (40 in the chosen build), 16 hazard
entries, 2^23 data lines of four beats of sixteen byte groups, 2^20 ECC lines
and a 32-line ECC cache. The models run at the sizes below.

.. list-table::
   :header-rows: 1

   * - Run
     - Entries, hazard entries
     - Lines
     - Beats a line, byte groups a beat
     - Writes, reads
     - Other
   * - ``line``
     - 2, 2
     - 2 data, 2 ECC, 1 cache line
     - 2 halves
     - 2, 2
     - scheduler queue of 2 commands
   * - ``pipe_write``
     - 2, 2
     - 2
     - 1, 2
     - 3, 1
     - 
   * - ``pipe_read``
     - 2, 2
     - 1
     - 2, 2
     - 2, 2
     - three read masks
   * - ``pipe_lines``
     - 2, 2
     - 2
     - 1, 2
     - 2, 2
     - 
   * - ``pipe_merge``
     - 2, 2
     - 2
     - 2, 2
     - 3, 1
     - three read masks, writes of the low byte only
   * - ``close_flush``, ``close_low_water``
     - 2, none
     - 2 data, 1 ECC
     - none
     - any, any
     - 2 read-buffer lines, latency 3, hold after 2 cycles

Data line n is covered by ECC line n in the line model, so the two lines
compete for the one cache line and replacement happens. The pipeline model
runs in four configurations because a single one of 2 lines of 2 beats, with 3
writes and 2 reads, did not finish in five minutes. ``pipe_write`` keeps two
lines for allocation, reuse and merge distance, ``pipe_read`` keeps two beats
and two reads for the same-ID order, ``pipe_lines`` has two reads on two lines
for the same-ID hold across lines and the ECC line pin, and ``pipe_merge`` has
two lines of two beats, which an entry reused by another line needs before a
partial-hit merge can meet a beat that is not yet written. ``pipe_merge`` with
all three strobes was stopped after five minutes and four million states. The
line model with 3 writes or a queue of 3 commands also ran past five minutes.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Model
     - Check
   * - ownership
     - both
     - one entry for each line, a closed entry has its hazard entry, a hazard
       entry owns a closed entry of its line, no allocation of an entry in
       use, no write finds its line closed at W2, no pinned entry is freed
   * - data
     - both
     - every byte returned was written to that byte of that line, is no older
       than the last write merged before the read entered R1 and no newer than
       the last write merged
   * - check bytes
     - line
     - every data and RMW return is checked against the ECC cache, which must
       hold the line
   * - order
     - pipeline
     - reads of one ID return no byte older than that ID returned before
   * - deadlock
     - both
     - no state without a successor unless all work is done (line model), and
       from every state all requests can drain (Rumur liveness, both)
   * - messages
     - line
     - every return arrives in a state that expects it
   * - close progress
     - close
     - an eligible entry is closed within 40 cycles, a flush completes within
       60 cycles and a read waits at most 30 cycles for a hold, while reads
       arrive in every cycle; no read is held in R3, where it would request an
       ECC fill

Results
-------

Figures are from one run of the ``model`` make target with four threads, which
took 10 min 23 s for all runs.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``line``
     - 1,981,291
     - 7,895,760
     - 33 s
     - no error
   * - ``pipe_write``
     - 1,012,850
     - 2,788,088
     - 123 s
     - no error
   * - ``pipe_read``
     - 446,218
     - 1,396,076
     - 120 s
     - no error
   * - ``pipe_lines``
     - 329,979
     - 1,038,883
     - 63 s
     - no error
   * - ``pipe_merge``
     - 655,374
     - 1,985,312
     - 143 s
     - no error
   * - ``close_flush``
     - 3,610
     - 21,034
     - 0 s
     - no error
   * - ``close_low_water``
     - 1,411,290
     - 44,400,160
     - 119 s
     - no error

The two close runs are from a later run of the same target with two threads.

Rules 1 to 8, 10 and 12 of `Rules for the RTL`_ are also taken out again, each in
a run of its own, which must end in the counterexample listed below. These runs find their first
error within a few seconds (``pipe_written`` within 11 s). Rumur searches with four threads, so the trace it prints
can differ from run to run. The recipes in the test cases file are taken from
one such trace each.

The deadlock check of the line model and the liveness check of the pipeline
model were each seen to fail once, on copies edited by hand so that a hazard
entry is never released. Those copies are not kept.

Counterexamples
---------------

.. list-table::
   :header-rows: 1

   * - Run
     - Rule taken out
     - Failure
   * - ``line_close``
     - no close while a DRAM read is outstanding
     - read data does not match its check bytes
   * - ``line_pin``
     - no replacement of a pinned ECC line
     - check bytes not in the ECC cache at read return
   * - ``line_fill``
     - fill after write-back
     - read data does not match its check bytes
   * - ``pipe_choice``
     - free choice masked
     - allocation takes an entry in use
   * - ``pipe_clear``
     - beat-written cleared on allocation
     - data check
   * - ``pipe_forward``
     - two forwarding registers
     - data check
   * - ``pipe_release``
     - free and release together
     - write finds its line closed at W2
   * - ``pipe_written``
     - W1 held by a merging return
     - read returns bytes never written there
   * - ``pipe_close_w1``
     - W1 held by a close attempt on its line
     - write finds its line closed at W2
   * - ``pipe_close_r2``
     - no close while the line is in R2 with a read-buffer line free
     - partial hit lost its entry
   * - ``pipe_close_pin``
     - no close while a read pins the ECC line
     - partial hit lost its entry
   * - ``pipe_order``
     - same-ID hold
     - same-ID reads go back in time
   * - ``pipe_order_full``
     - hold of full hits only
     - same-ID reads go back in time
   * - ``close_no_hold``
     - reads of the ECC line held for a waiting close (the RTL before rule 12)
     - close waits past its bound
   * - ``close_hold_r2``
     - reads held in R1 rather than R2
     - read held past its bound
   * - ``close_hold_r3``
     - reads held in R1 rather than R3
     - held read asks for an ECC fill
   * - ``close_hold_end``
     - hold ended when the entry stops being eligible
     - read held past its bound

A data check is a read that misses a write merged before it, or returns a
value never written to that byte or not yet written. Which of these fails first
differs from run to run.

``line_close``, ``line_pin``, ``pipe_choice``, ``pipe_clear`` and
``pipe_forward`` repeat the failing cases of review findings DR-4, DR-5 and
DR-3.

Close starved by reads (``close_no_hold``). Under a flush, reads of the two
lines are granted so that one is always outstanding when an attempt is made,
so the ECC line is pinned at every attempt and the entry stays open. This is
review finding DR-4, and the RTL before rule 12 had it. Holding the reads in
R2 instead (``close_hold_r2``) leaves a read of the entry's own line in R2,
which blocks the close, so neither moves. Holding them in R3
(``close_hold_r3``) keeps a read there without a grant, which the ECC cache
takes as a read that needs a fill. A hold that ends only with the close
(``close_hold_end``) holds reads for good once the entry stops being eligible
and stays open.

Replay after release (``pipe_release``). A line is closed while a full hit
copies it. The scheduler accepts the last beat and the hazard entry is
released, while the pin keeps the entry closed. A write to the line waiting in
W1 passes and finds the closed entry at W2, which a write that passed its
hazard check must never see.

ECC fill ahead of its write-back (``line_fill``). A read of another ECC line
replaces the dirty ECC line of a written data line and moves it to the
write-back register. A read of the written line then fills the same ECC line
from DRAM before the write-back is accepted, so the cache holds old check bytes
and the new data fails its check.

Reads of one ID going back in time (``pipe_order``). Read 1 of a line is a
partial hit and merges the buffered bytes when its DRAM data returns. Read 2
with the same ID is served while a write to the line is between W2 and W4, so
it does not see that write, while read 1 merges it later. The master receives
the new value and then the old one. Holding only full hits behind the partial
hit (``pipe_order_full``) does not help, because read 2 can also be a miss: the
write's beat is not yet written when read 2 passes R2.

Stale enables (``pipe_written``). Beat-written bits are set at W2, while the
enables row of the beat is written at W4. An entry is reused by line X after
line Y, whose beat 0 it still holds in its enables row. A read of X beats 0 and
1 is a partial hit on beat 1. In the cycle of its return a write of X beat 0
enters W1 and reaches W2 two cycles later. The merge's buffer reads in the
third cycle find beat 0 written, with Y's enables and data still in the rows,
and the read returns Y's byte in X. Holding W1 from the return until the last
buffer read closes the window, because every write that passed W2 before the
return has written its enables by then.

Write overtaken by a close (``pipe_close_w1``). A write of X waits in W1 while
the close of X is attempted. Without the hold the write moves to W2 in the same
cycle as the close and finds the entry closed.

Close at the R2 decision (``pipe_close_r2``, ``pipe_close_pin``). A read of X
is a partial hit at R2. If X is closed in the cycle of that decision, or later
while the read is outstanding, the line is sent and released and the entry
freed before the read's data returns and merges. The merge then finds the entry
gone.

Rules for the RTL
-----------------

The models pass with these rules, which the specification must carry. They are
the rules of the RTL.

1. The free entry for the next allocation is chosen from the free vector with
   the entry allocated in the current cycle masked out. A write waits at W1
   unless an entry will be lined up in the next cycle, so W2 never waits.
2. The beat-written bits of an entry are cleared on allocation and a beat's bit
   is set at W2. The W4 merge takes its old enables from the newer of the two
   forwarding registers that matches the row, else zero when the beat was not
   written at W2, else the row read at W2. Partial-hit merges and the eviction
   use only beats whose bit is set.
3. Two forwarding registers hold the merges written at the end of the last two
   cycles.
4. A returning partial hit or RMW fill holds W1 from its first beat until its
   last buffer read (seven cycles for four beats), so that its reads find every
   written beat with its enables.
5. A close attempt holds W1 in that cycle if the write there is to the same
   line. The close fails while its line is in W2 to W4 or R3, or in R2 with a
   read-buffer line free, and while any read pins the ECC line of the entry's
   line. A read in R2 that waits only for a read-buffer line does not block it,
   and neither does a full-hit copy. The close and the insertion of its hazard
   entry happen in the same cycle.
6. A pinned ECC line is never replaced. A data read and a partial-hit read pin
   the ECC line from R3 until the read has merged, and an RMW pins it from the
   close until its check bytes are stored.
7. An ECC fill is not offered while the write-back of the same ECC line is in
   the write-back register or has beats not yet accepted.
8. The line is marked sent one cycle after the scheduler accepts its last beat.
   The hazard entry is released and the buffer entry freed in the same cycle,
   once the line is sent, its check bytes are stored and no full-hit copy runs
   on the entry. A read of a sent line waits at R2, then misses after the
   release.
9. A full hit on a closed line that is not yet sent does not wait on the hazard
   table. It copies its beats into its read buffer line, and the entry is not
   freed until the last beat has been read from the write buffer, whatever
   RREADY does.
10. A read is held at R2 while an older read with the same ID has a partial hit
    on any line whose DRAM data has not yet returned and merged. This holds
    full hits, partial hits and misses alike.
11. The scheduler completes commands to one address in acceptance order. No
    other order is assumed.
12. The first entry whose close attempt fails only because of reads of its
    ECC line is tracked. After it has waited ``CLOSE_HOLD_WAIT`` cycles, R1
    holds reads of that ECC line until the entry is closed or stops being
    eligible.

No rule of the RTL gave a counterexample, apart from the close starvation of
review finding DR-4, which rule 12 removes.

Known miss
----------

``close_flicker`` lets the low-water rule choose the eligible entries anew in
every cycle. It ends in the counterexample "close waits past its bound": the
tracked entry loses and regains its eligibility between the attempts of the
other entry, takes the tracking again at each of its own attempts, and the
other entry is never tracked. ``make model`` runs it and requires the
counterexample, and it stays listed until the tracking is made fair. Under a
flush, and for full entries, eligibility does not drop before the close, so
this case needs the low-water tiers to change at that rate.

Two changes were considered and not made. Keeping the wait count when the
tracked entry drops out does not help, because the hold lapses each time the
flickering entry leaves eligibility, and reads that enter R1 in that gap pin
the ECC line at the other entry's next attempt. Barring the last tracked
entry from taking the tracking again for a time needs a second counter and a
comparison of entry numbers, and the bar must last a full pass of the close
pointer over the 40 entries (about 120 cycles), which adds that time to the
close bound. Neither was model-checked.

Changes to follow the RTL
-------------------------

The RTL took these rules where the models had others. Each is now in the
pipeline model, and the old rule is no longer checked.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule first modelled
     - RTL rule, now modelled
     - Run that takes it out
   * - beat-written bit
     - set at the end of W4
     - set at W2, with W1 held by a merging return (rules 2 and 4)
     - ``pipe_written``
   * - close against the pipeline
     - no close while the line is in W1 to W4, R1 or R2, or the entry is
       pinned
     - W1 held by the attempt, R1 and a copy do not block, R2 blocks only with
       a read-buffer line free (rule 5)
     - ``pipe_close_w1``, ``pipe_close_r2``
   * - outstanding reads
     - no close while a DRAM read of the line is outstanding
     - no close while any read pins the ECC line (rule 5)
     - ``pipe_close_pin``, ``line_close``
   * - sent mark
     - at the acceptance of the last beat, with the check bytes stored
     - one cycle after the acceptance, release once the check bytes are stored
       and no copy runs (rule 8)
     - ``pipe_release``
   * - same-ID hold
     - older partial hit on the same line
     - older partial hit on any line (rule 10)
     - ``pipe_order``, ``pipe_order_full``
   * - free entry
     - W2 waits on a miss with no entry lined up
     - W1 waits unless an entry will be lined up (rule 1)
     - ``pipe_choice``

Decisions
---------

The following choices were made in writing the models. Where the RTL makes
another choice, the model must be changed to match and run again.

- Rule 10 replaces the hold of full hits alone, which the model showed to be
  insufficient. Capturing the buffered bytes of a partial hit at R2 would also
  keep the order, but it needs the captured mask stored for each read buffer
  line, and it was not modelled.
- Rule 8 releases the hazard entry only when the entry is freed. The other
  order, release first, is the counterexample ``pipe_release``.
- A read that waits at R2 holds R1. Reads of other lines behind it wait too.
- The model lines up the lowest free entry and recomputes it every cycle. The
  RTL searches round-robin from its current choice and masks that choice,
  which makes its choice alternate between free entries. Both keep the entry
  allocated in a cycle out of the next choice, and the model also lets W1 pass
  in cycles where the RTL holds it every other cycle with one free entry.
- Only one write and one read enter per cycle, all reads have one ID, and all
  writes are single-beat bursts whose B follows W2.
- The full-hit copy reads one beat a cycle and keeps its pin one cycle after
  the last beat for the read port's latency. Several copies can run at once,
  where the RTL has one copier and one R3 register.
- A close is attempted only when it succeeds. A failed attempt in the RTL
  holds W1 for one cycle more, which does not change what can be observed.
- The release is taken in the first cycle that rule 8 allows. The check bytes
  are taken as stored by then, because a later store only delays the release.
- A partial hit merges in the third cycle after its return and W1 is held from
  the return until then. The RTL holds W1 until the last beat's buffer read,
  three cycles later, which only adds stall cycles.
- A read unpins its ECC line when it merges (a partial hit) or returns (a
  miss), not at S5. The earlier unpin allows more closes than the RTL does.
- A DRAM read returns the line as it is at the return. Rule 5 keeps any write
  to the line out of that window.

Limits
------

The models leave out the following, which the testbench must cover:

- read-port arbitration between full-hit copies, eviction read-out and the
  write-back register load, the same-row read and write rule of the macros,
  and the one-cycle W1 hold of a write to the beat that a read hands from R1
  to R2, which serves that arbitration;
- the four-beat scheduler handshakes, write data ahead of or behind its
  command, and the sixteen-cycle fill and write-back transfers of the ECC
  cache;
- ECC decoding itself, poisoning and error logging, which are data paths;
- AXI bursts, WRAP and narrow transfers, B ordering over IDs, and reads of
  different IDs;
- resets and the ``clk_cfg`` domain;
- starvation, apart from closes held back by reads, which the close model
  covers. The liveness check shows that every state can drain, not that
  every request is served while others keep arriving;
- in the close model, writes in W2 to W4, the hazard table's space, ECC
  fills, RREADY and reads of other ECC lines;
- the RMW fill and its W1 hold, which the masked line write stands in for, and
  the RMW's pin of the ECC line;
- the ECC slot that a close acquires and holds until the check bytes are
  stored, in both models, and the check-byte store as a step of its own;
- the pipeline of close attempts (pick, fetch and try) and the idle, low-water
  and flush choice of victims, which the free choice of the closed entry
  covers;
- a single pipeline configuration of two lines of two beats with three writes
  and two reads, ``pipe_merge`` with all three strobes, and the line model with
  three writes, which ran past five minutes. The merge hold is therefore
  checked only with writes of one byte group, and the same-ID hold across
  lines only with one beat a line.

Running the models
------------------

``make model`` installs Rumur from the distribution if it is missing,
generates C for each run, compiles it with ``-O2 -mcx16`` and runs it with a
limit of five minutes. A run that finds an error, times out or does not build
fails the target, and so does a counterexample run that ends without its
counterexample. The constants of each run are set in ``mk/model.mk`` and
written into a copy of the model under ``build/model/``.
