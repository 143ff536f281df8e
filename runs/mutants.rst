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
   * - Slips of all lanes through every comma offset, positive-disparity
       commas
     - 26
     - 15
     - 26
     - 17
   * - Bar
     - 26
     - 14
     - 26
     - 14

All four bars are met, so the two mutation rows in ``signoff/pending`` can be
removed. The mutation check now fails on each of them because nothing under
it fails.

The top's new catch is the aligner's ``moved`` flag on the unlocked path of
lane 0, which was listed as changing no output. In 4 of the 40 rounds of
slips of all lanes, lane 0 takes the new offset without ``lock_lost`` and
reads ``LANE_STATUS`` 0f with ``LANE_STICKY`` 00.

The lane's new catch is the comma test of one code slot. Yosys expands the
comma function once for each of the 20 search positions, and the drawn
mutant breaks the ``1100000`` pattern (a K28.5 at positive running
disparity) only in code slot 1 at offset 7. No single slip ends at offset
7. The mutant did delay the first alignment of ``lane_loss`` by one frame,
because lane 1 acquires at offset 7, but no run bounds the acquisition
time. The slips of all lanes step every lane through all ten offsets. In a trial of 60 rounds the lane at
offset 7 missed a comma of the pair in 8 rounds, kept the old offset and
read ``LANE_STATUS`` 0d with ``LANE_STICKY`` 00. The run keeps 40 rounds
(about 34,000 cycles, 1.5 s in Verilator), in which the mutant is caught in
6 rounds.

Survivors
---------

At ``cdr_rx``:

- Three change no output. An elastic buffer entry's gate clocked on the
  falling edge (the entry is never read in the cycle it is written). A
  status group that loses its reset (its inputs are reset by the same reset
  and its gate is open in reset, so it loads 0). A ring reset distribution
  stage released a cycle early (within the specified reset lengths and
  margins).
- One is not reachable with the lanes in place: the alignment control's case
  of a lane that gives nothing in a cycle while its next marker is one or
  three slots away (``cdr_align_ctrl.sv``, ``next_at_marker_1``). While
  aligned, every lane writes one or two symbols into its deskew strip in
  every cycle, because the elastic buffers read at one cadence from one
  reset and a buffer that runs empty drops ``sym_lock`` first. No lane is
  therefore ever empty in slot 0, and a lane gives nothing in a cycle only
  while it is held at its marker, 0 slots away. A probe of the twelve runs
  found no aligned cycle with a slot 0 stop. The proof cuts the lanes out,
  so it allows lane outputs that the lanes cannot give, and the mutant stays
  undecided.

At ``cdr_lane``:

- Two need a full elastic buffer whose oldest entry is not being read in
  the same cycle (``write_first`` of single entries). Additions stop at a
  fill of 63, because ``EB_LOW`` cannot exceed 63, so a full buffer lasts one
  cycle and its oldest entry is always read in it. With the buffer not full
  the entry at the write pointer is free, and its value shows only on an
  invalid ``sym_data`` slot, which the top does not use. No proof was run, so
  they are listed as survivors and not as unreachable.
- One edge position of the transition vote (sample 11 counted inverted in
  class 3). At the nominal rate with 0.30 UI of jitter it moves each lane's
  mean pick by 0.1 sample or less, against a wander of 0.26 to 0.57 sample
  rms, so a readback of ``PHASE`` cannot tell it apart. Trials with the
  jitter raised found no line that fails with it at 0.35 UI (+300 ppm,
  31.5 kHz, seeds 1 to 3), one of six lines at 0.38 UI and the workload line
  at 0.40 UI, where the design without it still passes. The model quotes
  0.38 UI as the error-free limit, so no run checks jitter above 0.30 UI.
- The reset value of the aligner's locked offset is seen only before the
  first lock, when no code is valid.

The bench also found no design fault while these tests were added. Its
check after a minimum-length core reset accepts up to two acquisition
events (an aligner move and a marker miss), which the specification does
not exclude.
