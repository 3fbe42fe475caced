=============
Design review
=============

Before any design work, the plan was given to reviewers who had no part in it
and who had only the specification and the plan. They worked concrete cases
through it step by step, recomputed its budgets and reported only faults they
could show. A second review of the fixed plan found four more cases. Each row
gives the failing case, the fix that is now in the specification and the
interface specification, and the bench run (``test=NAME``) or flow check that
covers it.

A serious finding would have given wrong output or missed a target. A moderate
one cost compression, stalled training or left an outcome undefined. A low one
affected only unusual settings or left logic without a function.


First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 31 9 31 25

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With ungated macro clocks and an address register in front of each
       bank, a read took two edges and the latency became 14 instead of 12.
       During a one-cycle dip of ``out_tready`` the macro latched the next
       beat's address, so the held beat got the next beat's line, or X from a
       bank left with ``ce_in`` low.
     - serious
     - Arbitration drives the macro pins, and the macro's input latch is the
       stage register. Each macro clock is gated with its stage enable, so a
       stalled macro keeps its address and read data. A bank holding a lookup
       word that is not yet registered is busy for the trainer.
     - ``test=dips`` drops ``out_tready`` for 1 to 20 cycles at every phase
       of a pair of beats that share banks and of a pair that doesn't, and
       ``test=stalls`` adds random dips and long stalls. Both check every
       output beat and its latency against the bench's encoder
   * - 2
     - Each swap held ``in_tready`` low for a 513-beat record. At k = 1 and
       T = 1 an epoch fills in about 2,048 beats, which gives about 25.6 bytes
       per cycle against 32, and the throughput figure left the record cycles
       out.
     - serious
     - The record goes into output bytes that page content leaves free and
       into input gaps, and the input is not held for it. A page's epoch is
       fixed at its first beat, and the new epoch starts with the first page
       after the last record byte. The throughput figure counts every cycle of
       a workload that includes a swap.
     - ``test=workload`` gives 32 bytes per cycle over a run with a swap.
       ``test=record`` shows the record waiting behind incompressible pages
       and the old epoch staying in use while ``record_hold`` is clear
   * - 3
     - Epoch numbers were reused. At aggressive training 16 bits wrap in well
       under a second, a core reset restarted the numbering before firmware
       could restore the base, and writing any register re-applied the base.
     - serious
     - A swap that would reach ``EPOCH_LIMIT`` is refused and counted. A core
       reset clears the base-loaded flag, and no swap starts until
       ``EPOCH_BASE`` is written. Commands cross as events, and a written value
       takes effect once.
     - ``test=epochs`` swaps up to the limit and writes other registers
       after the base. ``test=epochs`` and ``test=reset_core`` train after a
       core reset with and without a base write. Both check the epoch numbers
       in the records
   * - 4
     - The kit's behavioural macro views OR each write into the old word and
       start as X. The clear after reset then leaves X, sketch counts run 1,
       3, 7, 15, and promotions merge two lines, so bench and gate simulation
       would disagree with the model.
     - serious
     - We simulate our own model of each macro with the same pins. A write
       replaces the word, contents start as X, and the outputs go X after an
       edge with ``ce_in`` low.
     - Every bench run uses these models. ``test=patterns`` checks the
       sketch counts through the lines that thresholds of 3 and 255 promote,
       ``test=reset_core`` checks the output after each clear, and the
       four-state reset run (``make own-four-state``) finds no unknown
       control output after the clear
   * - 5
     - With resets taken through plain two-flop synchronizers, ``in_tready``
       and ``out_tvalid`` stayed high for up to three cycles after ``rst_n``
       fell, and ring frames were forwarded or lost around ``ring_rst_n``.
     - serious
     - Each reset synchronizer asserts at once and releases on the second
       edge, and its output forces ``in_tready``, ``out_tvalid`` and
       ``ring_out_valid`` low. The ring master sends nothing during a ring
       reset or for 3 ring cycles after it.
     - ``test=reset_core`` asserts the core reset alone at 40 ns in
       mid-traffic, at every stage of a page's last beat and in every ring
       cycle of a write. ``test=reset_ring`` asserts the ring reset alone at
       30 ns and both resets together in every ring cycle of a write.
       ``test=reset_random`` starts from random port activity and resets at
       random times. Each checks the ports in the cycle of assertion and the
       first access after release
   * - 6
     - The identical windows of a zero page asked for the same bucket word,
       and three of four were dropped as conflicts, giving 20 output bytes a
       beat instead of 8. A short continuation blocked a full 16-byte
       candidate and was then sent as literals.
     - moderate
     - Requests for one bucket word or one line share a read. A continuation
       or match of fewer than 5 bytes is dropped before it covers anything.
       Tokens carry the line offset (0 or 8), and the continuation needs no
       bank.
     - ``test=patterns`` runs zero pages and repeated patterns and checks
       every output byte against the bench's encoder. ``test=stalls`` sends
       pages of 1 to 300 beats and checks that a continuation ends at
       ``tlast``
   * - 7
     - After a swap commanded at ``wp`` = 600 the record carried 1,024 lines,
       and a model that rebuilt the buckets from all of them disagreed with
       the hardware.
     - moderate
     - The record header carries ``wp``, and only lines below it are sent.
     - ``test=workload``, ``test=record`` and ``test=epochs`` command swaps
       at part fill, check each record, and then check that every line that
       its own bucket entry names gives a token
   * - 8
     - Under zero pages, bucket bank 0 and the bank of the zero line are read
       in every beat, so a promotion or the clear of the idle halves never got
       a cycle and swaps stalled.
     - moderate
     - A trainer access that has waited 16 cycles takes the bank, and the
       lookup that loses is dropped and counted. Writes to one bucket word are
       serialized.
     - ``test=patterns`` trains through a long run of zero pages and checks
       that its promotions, record and clear complete
   * - 9
     - At k = 1 each sketch sample needs a read and a write on a single-port
       bank every two beats, and the write of one sample met the read of the
       next. The clear after a swap found no free cycle.
     - moderate
     - k is at least 2 (smaller values act as 2), and sampling pauses during
       the sketch clear.
     - ``test=patterns`` runs at k = 2, and with ``SAMPLE_SHIFT`` written as
       0 and 1, on repeated strings, and checks the lines that each
       threshold promotes
   * - 10
     - A core reset cleared the counter snapshot while the ring was loading
       it, giving zeros without the flag or a torn value.
     - moderate
     - The snapshot register is never reset and is loaded only by the
       handshake.
     - ``test=reset_core`` asserts a core reset in every ring cycle of a
       snapshot transfer and checks that the ring copies are either all old
       or all new
   * - 11
     - With about 7,400 hold buffers on macro inputs and 8 to 24% cell growth
       through layout, the cells reach about 8,300 um2. A core sized from
       7,200 um2 gives 52.6% utilization in revision A and 57.8% in revision
       B.
     - moderate
     - The outline is sized from about 8,300 um2 (about 304 x 152 um, and 304
       x 138 um for revision B) and corrected from the first routed figures
       before the pins are fixed.
     - No bench run. The utilization check on each revision's routed
       database covers it
   * - 12
     - A promotion rule of "the count reaches the threshold exactly" promotes
       a string again at every sample once its count saturates at T = 255.
       It also misses a string whose counts collisions carry past T between
       two of its samples.
     - low
     - A string is promoted when the smaller count crosses T (old minimum
       below T, new minimum at least T), which promotes it once at T = 255.
       The collision case is still missed, and we accept that, because the
       trainer cannot tell which strings it has already promoted and would
       otherwise insert the same string again and again. T = 0 promotes
       nothing.
     - Every training run uses T = 1, and ``test=patterns`` runs the sketch
       at T = 3, 255 and 0 and checks the lines promoted

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 31 9 31 25

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 13
     - At full input rate with incompressible pages, page content fills every
       output byte. A record never finds a free byte, so the first swap never
       happens and training has no effect.
     - serious
     - ``CONTROL.record_hold`` holds the input at the next page boundary while
       a record is pending, until its last byte is packed.
     - ``test=record`` runs full-rate incompressible pages with
       ``record_hold`` set and checks that the input pauses only at a page
       boundary, the record completes and the swap happens
   * - 14
     - A swap with no promoted lines leaves cleared bucket entries (line 0,
       tag 0) pointing at a line that the decoder never received, so a token
       can name a line that was never sent.
     - serious
     - A swap is refused while ``wp`` is 0, and promotion starts only after
       the bucket clear has finished. Line 0 of every epoch that becomes
       active has therefore been sent in its record.
     - ``test=epochs`` and ``test=patterns`` command a swap at ``wp`` = 0
       and check that it is refused and counted. Every run checks that every
       token names a line below its epoch's ``wp``
   * - 15
     - During an output stall, a trainer access reads a bank whose clock is
       gated and gets stale data, or takes a bank whose outputs hold a lookup
       word that is not yet registered.
     - serious
     - Trainer accesses, and the count of 16 cycles before a takeover, use
       only cycles in which the pipeline moves.
     - ``test=stalls`` trains, promotes and sends a record while
       ``out_tready`` dips, and checks the record, every output beat and a
       token for each line that its own bucket entry names
   * - 16
     - A ring write that arrived while the crossing was busy had no defined
       outcome.
     - moderate
     - The node answers with busy = 1, the write has no effect, and the ring
       master repeats it.
     - ``test=ring`` sends back-to-back writes and a write during a core
       reset, and checks the busy answers, that no refused write takes effect
       and that the repeated write does


Later changes
=============

Later changes to the architecture get the same review, and their findings are
added here.

.. list-table::
   :header-rows: 1
   :widths: 4 31 9 31 25

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 17
     - The stall register now samples ``out_tready`` itself at the east edge,
       and it rises on the same edge that puts a beat into the skid buffer.
       No beat is pushed while the buffer holds one, so two of its three
       entries could never be filled, and their 690 flops and pointer logic
       served no function.
     - low
     - The skid buffer has one entry behind the output register. Its behaviour
       at the ports is unchanged.
     - ``test=dips`` and ``test=stalls``, which check every output beat and
       its latency across ``out_tready`` dips of 1 to 20 cycles at every
       phase of a beat pair, and across random dips and long stalls with
       input gaps and a swap
