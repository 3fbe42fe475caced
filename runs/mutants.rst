Mutants and coverage
====================

``signoff run signoff/nantucket.toml --only mutants,coverage`` on commit
9756298 (the draw of the default seed):

.. list-table::
   :header-rows: 1

   * - draw
     - caught
     - bar
   * - all modules
     - 27 of 30 (90%)
     - 85%
   * - control logic
     - 20 of 20
     - 70%

Line and branch coverage are both 100% (604 lines, 329 branches). Before the
bench learned to predict the trainer exactly, the same draw caught 22 of 30.

Three mutants survive. We found no input sequence whose outputs they change,
and we list them as limits of the bench rather than as proved equivalent:

- ``dictionary_fetch.sv``, ``read_half`` inverted. It moves the start of the
  clear after a swap by one cycle, when the beat in the read stage has already
  made its bucket lookup.
- ``promotion_engine.sv``, ``write_pending`` stuck at 0. A promotion finishes
  earlier, with the same line, bucket word and write pointer. Only the count of
  dropped samples could differ, and the specification does not fix how long a
  promotion takes.
- ``hasher.sv``, bit 14 of the sketch's second hash inverted. It flips one bit
  of every row-1 sketch index in the same way, and the sketch is cleared before
  every fill, so no count, promotion or output changes.

A second draw (``--seed 2``) caught 28 of 30 and 15 of 20. Its survivors in
the sketch write merge (hidden because the exact trainer check runs at
threshold 1), dictionary port 0's address step and takeover flag, the
``wp`` limit at 1,024 lines, the reset of ``write_pending`` and one
``half_busy`` term have not been chased yet.
