Model checking
==============

The line protocol and the write and read pipelines are model-checked in Murphi
with Rumur before the RTL of ``wcb_merge``, ``wcb_hazard``, ``wcb_evict`` and
``wcb_ecc_cache``. Two models are kept in ``model/``. ``make model`` builds and
runs them (see `Running the models`_). It is not part of CI.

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
cycle (a write beat, a read, the entry to close, the scheduler's acceptance of
a line and one DRAM read return) are chosen freely within the rules below. It
contains the tag CAM with beat-written and beat-full bits and pin counts, the
data and byte-enable macros, the two forwarding registers, the free entry
chosen one cycle ahead, the hazard table, the full-hit copy into the read
buffer and the partial-hit merge at read return.

The only stalls are these:

- W1 waits while its line has a hazard entry;
- W2 waits on a miss when no free entry is chosen;
- R2 waits while its line has a hazard entry and the read is not a full hit,
  while the full hit is on a line whose last beat has been accepted, and while
  an older read of the same ID has an unmerged partial hit on the line.

The eviction's write is masked by the buffered enables and stands in for the
RMW. This is exact when the RMW fill returns the line's DRAM contents, which
the line model checks.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - Line model
     - Pipeline, ``pipe_write``
     - Pipeline, ``pipe_read``
   * - write-buffer entries
     - 64
     - 2
     - 2
     - 2
   * - hazard entries
     - 16
     - 2
     - 2
     - 2
   * - data lines
     - 2^23
     - 2
     - 2
     - 1
   * - beats a line, byte groups a beat
     - 4, 16
     - 2 halves
     - 1, 2
     - 2, 2
   * - ECC lines, cache lines
     - 2^20, 32
     - 2, 1
     - none
     - none
   * - writes, reads in a run
     - unbounded
     - 2, 2
     - 3, 1
     - 2, 2
   * - scheduler queue
     - scheduler's own
     - 2 commands
     - 1 line write, reads
     - 1 line write, reads

Data line n is covered by ECC line n in the line model, so the two lines
compete for the one cache line and replacement happens. The pipeline model
runs in two configurations because a single one of 2 lines of 2 beats, with 3
writes and 2 reads, did not finish in five minutes. ``pipe_write`` keeps two
lines for allocation, reuse and merge distance, and ``pipe_read`` keeps two
beats and two reads for the same-ID order. The line model with 3 writes or a
queue of 3 commands also ran past five minutes.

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

Results
-------

Figures are from the ``model`` make target with four threads.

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
     - 34 s
     - no error
   * - ``pipe_write``
     - 485,380
     - 1,249,826
     - 24 s
     - no error
   * - ``pipe_read``
     - 170,284
     - 432,769
     - 18 s
     - no error

Each rule of `Rules for the RTL`_ is also taken out again in a run of its own,
which must end in the counterexample listed below. These runs find their first
error within a second. Rumur searches with four threads, so the trace it prints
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
     - beat-written set by the merge
     - data check
   * - ``pipe_order``
     - same-ID hold
     - same-ID reads go back in time
   * - ``pipe_order_full``
     - hold of full hits only
     - same-ID reads go back in time

A data check is a read that misses a write merged before it, or returns a
value never written to that byte or not yet written. Which of these fails first
differs from run to run.

``line_close``, ``line_pin``, ``pipe_choice``, ``pipe_clear`` and
``pipe_forward`` repeat the failing cases of review findings DR-4, DR-5 and
DR-3.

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

Stale enables (``pipe_written``). This is a timing window in the DR-3 fix. An
entry is reused by a new line whose first beat marks the beat written at W2,
while the enables row still holds the old line's value until W4. A partial hit
whose data returns in between merges the old line's bytes.

Rules for the RTL
-----------------

The models pass with these rules, which the specification must carry:

1. The free entry for the next allocation is chosen from the free vector with
   the entry allocated in the current cycle masked out.
2. The beat-written bits of an entry are cleared on allocation. A beat's bit
   is set when its first merge is written at the end of W4, not at W2. The
   W4 merge takes its old enables from the newer of the two forwarding
   registers that matches the row, else zero when the beat was not written at
   W2, else the row read at W2. Partial-hit merges and the eviction use only
   beats whose bit is set.
3. Two forwarding registers hold the merges written at the end of the last two
   cycles.
4. An entry is not closed while its line is in W1 to W4, R1 or R2, while it is
   pinned, or while a DRAM read of its line is outstanding. The close and the
   insertion of its hazard entry happen in the same cycle.
5. A pinned ECC line is never replaced. A data read, a partial-hit read and an
   RMW read pin the ECC line from the command to the return.
6. An ECC fill is not offered while the write-back of the same ECC line is in
   the write-back register or has beats not yet accepted.
7. When the scheduler has accepted the last beat of an evicted line and its
   check bytes are in the ECC cache, the line's hazard entry is marked sent.
   The entry is freed and the hazard entry released in the same cycle, once no
   pin remains. A read of a sent line waits at R2 instead of pinning, then
   misses after the release.
8. A full hit on a closed line that is not yet sent does not wait on the hazard
   table. It copies its beats into its read buffer line and holds its pin until
   the last beat has been read from the write buffer, whatever RREADY does.
9. A read is held at R2 while an older read with the same ID has a partial hit
   on the same line whose DRAM data has not yet returned and merged. This holds
   full hits, partial hits and misses alike.
10. The scheduler completes commands to one address in acceptance order. No
    other order is assumed.

Decisions
---------

The following choices were made in writing the models. Where the RTL makes
another choice, the model must be changed to match and run again.

- Rule 9 replaces the hold of full hits alone, which the model showed to be
  insufficient. Capturing the buffered bytes of a partial hit at R2 would also
  keep the order, but it needs the captured mask stored for each read buffer
  line, and it was not modelled.
- Rule 7 releases the hazard entry only when the entry is freed. The other
  order, release first, is the counterexample ``pipe_release``.
- A read that waits at R2 holds R1. Reads of other lines behind it wait too.
- W2 waits on a miss with no free entry. The architecture does not state this
  stall, but a write cannot proceed otherwise.
- Only one write and one read enter per cycle, all reads have one ID, and all
  writes are single-beat bursts whose B follows W2.
- The full-hit copy reads one beat a cycle and keeps its pin one cycle after
  the last beat for the read port's latency.
- A DRAM read returns the line as it is at the return. Rule 4 keeps any write
  to the line out of that window.

Limits
------

The models leave out the following, which the testbench must cover:

- read-port arbitration between full-hit copies, eviction read-out and the
  write-back register load, and the same-row read and write rule of the macros;
- the four-beat scheduler handshakes, write data ahead of or behind its
  command, and the sixteen-cycle fill and write-back transfers of the ECC
  cache;
- ECC decoding itself, poisoning and error logging, which are data paths;
- AXI bursts, WRAP and narrow transfers, B ordering over IDs, and reads of
  different IDs;
- resets and the ``clk_cfg`` domain;
- starvation. The liveness check shows that every state can drain, not that
  every request is served while others keep arriving;
- a single pipeline configuration of two lines of two beats with three writes
  and two reads, and the line model with three writes, which ran past five
  minutes.

Running the models
------------------

``make model`` installs Rumur from the distribution if it is missing,
generates C for each run, compiles it with ``-O2 -mcx16`` and runs it with a
limit of five minutes. A run that finds an error, times out or does not build
fails the target, and so does a counterexample run that ends without its
counterexample. The constants of each run are set in ``mk/model.mk`` and
written into a copy of the model under ``build/model/``.
