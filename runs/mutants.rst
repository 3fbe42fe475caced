Mutants and coverage
====================

``signoff run signoff/nantucket.toml --only bench,mutants,coverage`` on the
default draw and on ``--seed 2``. The rows marked before are from commit
9756298; the rows marked now are from the bench of the commit that brought
this table, on the same RTL.

.. list-table::
   :header-rows: 1

   * - draw
     - all modules
     - control logic
     - bar
   * - default, before
     - 27 of 30
     - 20 of 20
     - 85% and 70%
   * - default, now
     - 29 of 30
     - 20 of 20
     - 85% and 70%
   * - seed 2, before
     - 28 of 30
     - 15 of 20
     - 85% and 70%
   * - seed 2, now
     - 29 of 30
     - 18 of 20
     - 85% and 70%

Line and branch coverage stay at 100% (604 lines, 329 branches).

New bench checks caught eight of the earlier survivors. The epoch run holds
the old epoch's last beat in dictionary read with a stall and reads ``wp``,
which catches the inverted ``read_half``. The dips run freezes a promotion
whose bucket bank every lookup needs and reads ``wp`` before the write-back
can land, which catches both ``write_pending`` mutants. Exact training now has
strings whose counter sits beside an earlier one in the same sketch word,
which catches the sketch write merge. Seventeen promotions in test mode read
the words of half 0 that only the clear after reset wrote, which catches the
sweep address step of dictionary port 0. The last lines of a full fill come
without gaps, so promotions are still queued at ``wp`` = 1024, which catches
the missing ``wp`` limit.

Four mutants survive:

- ``hasher.sv``, bit 14 of the sketch's second hash inverted. It flips bit 0
  of every row-1 index and nothing else, so each update reads and writes the
  neighbouring counter of the same word. If row 1 starts with every word's
  counters 0 and 1 equal and 2 and 3 equal, as after any clear or with a
  uniformly filled memory, every count, promotion and output is the same. It
  shows only with unequal power-up contents and ``test_mode`` high through the
  clear after reset, where the specification leaves the counts undefined.
- ``dictionary_fetch.sv``, the dictionary-arbitration term of ``half_busy``
  stuck at 0. ``half_busy`` is read only in the phase after a swap, where
  ``active_half`` is the new half. A beat at dictionary arbitration that is not
  the first of its page has ``page_open`` set with the same half, and a first
  beat takes ``active_half``. The term therefore never adds the old half, and
  the mutant is equivalent.
- ``nantucket.sv``, one term of ``bucket_request`` stuck at 0. Beats of pages
  without an epoch then read their bucket banks, which the interface allows,
  since every window requests its bank. Only the timing of trainer accesses
  changes, and the specification does not fix it.
- ``trainer_port.sv``, the takeover flag of dictionary port 0 updated in stall
  cycles. A takeover comes one moving cycle early when a stall falls just
  before it, or 16 moving cycles late when a stall follows it. Both are
  measured from the start of the trainer request, which no port shows.
