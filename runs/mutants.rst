Mutation check
==============

The sign-off command draws 30 mutants over all modules and 20 more in
control logic, and the bench must catch 85% and 70% of them
(``make mutants-rx mutants-lane``, 5 and 3.5 minutes on 8 cores). The lane is
tested where it stands, so both levels run the top's bench.

.. list-table::
   :header-rows: 1

   * - Bench
     - ``cdr_rx`` all
     - ``cdr_rx`` control
     - ``cdr_lane`` all
     - ``cdr_lane`` control
   * - First passing bench (11 runs)
     - 21 of 30
     - 12 of 20
     - 20 of 30
     - 16 of 20
   * - Exact skip and error counters, bit slips, sticky and snapshot
       addressing
     - 24
     - 15
     - 25
     - 17
   * - Forced removals over an extra skip set, forced overflow
     - 25
     - 15
     - 25
     - 17
   * - Bar
     - 26
     - 14
     - 26
     - 14

Both control bars are met, and both all-module bars are one mutant short.
These stay listed in ``signoff/pending``.

Survivors
---------

At ``cdr_rx``:

- Four change no output. The aligner's ``moved`` flag on the unlocked path
  (``candidate_valid`` is 0 whenever the aligner is unlocked). An elastic
  buffer entry's gate clocked on the falling edge (the entry is never read in
  the cycle it is written). A status group that loses its reset (its inputs
  are reset by the same reset and its gate is open in reset, so it loads 0).
  A ring reset distribution stage released a cycle early (within the
  specified reset lengths and margins).
- One is reachable and not yet reached: the alignment control's case of a
  lane that gives nothing in a cycle while its next marker is one or three
  slots away (``cdr_align_ctrl.sv``, ``next_at_marker_1``).

At ``cdr_lane``:

- Two need a full elastic buffer whose oldest entry is not being read in
  the same cycle (``write_first`` of single entries). Additions stop at a
  fill of 63, because ``EB_LOW`` cannot exceed 63, so a full buffer lasts one
  cycle and its oldest entry is always read in it. No proof was run, so they
  are listed as survivors and not as unreachable.
- One comma of one running disparity in one code slot, and one edge position
  of the transition vote, survived 24 bit slips and the jitter runs.
- The reset value of the aligner's locked offset is seen only before the
  first lock.

The bench also found no design fault while these tests were added. Its
check after a minimum-length core reset accepts up to two acquisition
events (an aligner move and a marker miss), which the specification does
not exclude.
