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
   * - Acquisition bound, slips on a jitter-free line, commas back at the
       locked offset, pick balance, underflow on a slow line
     - 26
     - 16
     - 27
     - 19
   * - Bar
     - 26
     - 14
     - 26
     - 14

All four bars are met, so the two mutation rows in ``signoff/pending`` can be
removed. The mutation check now fails on each of them because nothing under
it fails.

The row above the bar comes from these runs, on the working tree of commit
``b724cb0`` with the bench of ``runs/acquisition.rst``, one at a time::

  signoff run signoff/cdr_lane.toml --only mutants -j 4
  signoff run signoff/cdr_rx.toml --only mutants -j 4

The same commands before these changes (the top on a clean export of
``b724cb0``, the lane on the working tree before the bench was changed) gave
the row before it again: 26 and 15 at the top, 26 and 17 at the lane. They
took 8 and 6 minutes, and 10 and 7.5 minutes with the longer bench.

The top's new catch is the aligner's ``moved`` flag on the unlocked path of
lane 0, which was listed as changing no output. In 4 of the 40 rounds of
slips of all lanes, lane 0 takes the new offset without ``lock_lost`` and
reads ``LANE_STATUS`` 0f with ``LANE_STICKY`` 00.

The lane's first catch of the comma test of one code slot came from
``lane_loss``. Yosys expands the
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

Those 6 rounds depend on the seed, because every phase wrap of the loop
moves the gearbox by a bit, and the line of ``lane_loss`` wraps about once
in 40 cycles. ``comma_offsets`` repeats the 40 rounds on a jitter-free line
at the nominal rate, with each lane's edges placed so that no pick settles
across the wrap. A round then moves a lane's comma by exactly 41 bits
against the gearbox, and every lane meets offset 7 in both code slots. The
run fails on the mutant in every lane, for example::

  ERROR cycle 55928: lane 0 slipped before frame 178 and reads LANE_STATUS 0d and LANE_STICKY 00 150 symbols after the next comma, 0f and 04 expected

The sign-off still credits ``lane_loss`` with the catch, because it reports
the first run that fails.

The new catches are:

- The vote's edge position, sample 11 counted inverted in class 3
  (``cdr_transition_vote.sv``). On a jitter-free line whose edges all fall
  in class 0, the loop moves the pick between offsets 1 and 2, and the
  mutant adds a vote of 1 toward one side in every word. With data D7.7,
  which has 0.3 edges a bit, ``comma_offsets`` reads 374 of 600 ``PHASE``
  values at offset 1 (62%), against 301 of 600 without the mutant and a
  limit of 58%.
- The elastic buffer's underflow (``underflow`` stuck at 0) and its skip
  marking of error-free K28.0 (``~in_err`` inverted) at the lane, both
  caught by ``rate_slow``. With both thresholds at 0 on the slow line every
  set must lose a skip until every lane reads ``eb_underflow``. The first
  mutant never reports the underflow, and the second leaves 1 to 3 sets a
  lane with all their K28.0.
- The aligner's candidate cleared by a comma at the locked offset
  (``cdr_comma_align.sv`` line 80, ``u_lane2``) at the top, caught by
  ``comma_offsets``. A comma at a new offset, one at the locked offset and
  one at the new offset again move the mutant's aligner, which then reads
  ``LANE_STICKY`` 04.

Survivors
---------

The survivors below are those of the row above the bar.

At ``cdr_rx``, of the 30 drawn over all modules:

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

At ``cdr_rx``, of the 20 in control logic:

- Two are the second-write enables of single elastic buffer entries
  (``write_count == 2'd2`` stuck at 1, ``u_lane0`` entry 31 and ``u_lane3``
  entry 54). They write the entry after the write pointer in a cycle with
  one write, which is free unless the buffer is full, the same case as the
  lane's first-write survivors below.
- One keeps an elastic buffer entry's clock gate shut in reset
  (``u_lane0``). The entry is written before it is read, so it changes no
  output in two-state simulation. ``make xcheck-bad`` shows the same fault
  in four states.
- One is the saturation of ``MARKER_MISSES`` on lane 1, which wraps at 256
  instead of holding 255. A run would need 256 marker misses on one lane.
  Two misses in a row unlock the tracker, which relocks on the next good
  marker, so a line gives at most two misses in three frames, and 256 take
  about 165,000 cycles. No run is that long.

At ``cdr_lane``, of the 30 drawn over all modules:

- Two need a full elastic buffer whose oldest entry is not being read in
  the same cycle (``write_first`` of single entries). Additions stop at a
  fill of 63, because ``EB_LOW`` cannot exceed 63, so a full buffer lasts one
  cycle and its oldest entry is always read in it. With the buffer not full
  the entry at the write pointer is free, and its value shows only on an
  invalid ``sym_data`` slot, which the top does not use. No proof was run, so
  they are listed as survivors and not as unreachable.
- The reset value of the aligner's locked offset is seen only before the
  first lock, when no code is valid. The decoders take their disparity from
  the comma that sets the alignment, and ``disparity_q`` loads only on valid
  codes, so nothing of the invalid codes reaches a port.

At ``cdr_lane``, of the 20 in control logic:

- One keeps an elastic buffer entry's clock gate shut in reset, as at the
  top, and changes no output in two-state simulation.

The bench found no design fault while these tests were added. Its
check after a minimum-length core reset accepts up to two acquisition
events (an aligner move and a marker miss), which the specification does
not exclude.

Release 1.1
-----------

The mutation check of the ECO configurations draws from the patched RTL
(``build/eco/source``), so its mutants differ from 1.0's. The lane caught 27
of 30 and 19 of 20 (``signoff run signoff/cdr_lane_eco.toml`` on a clean clone
of ``30ce63d``) and passes. The top first caught 25 of 30 (83.3%, bar 85%)
and 16 of 20, and the same five survivors came back after the review's bench
runs were added. The specification now says in which ``ring_clk`` cycle after
the ring reset a packet is first taken and up to which one it is dropped, and
the ``reset_ring`` run checks both, which kills survivor 20: CI on a clean
clone of ``59aa756`` caught 26 of 30 and 16 of 20 at the top, and 27 of 30 and
19 of 20 at the lane, and both pass. The other four survivors are listed
below.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutation
     - Why no test catches it
   * - 9
     - lane 2's vote counts not cleared by the core reset
     - the counts are reloaded from the samples in every cycle, in reset too,
       and the loop stays frozen until the reload is done
   * - 11
     - one elastic buffer entry's gated clock inverted
     - the entry takes the same data half a cycle later, which a zero-delay
       simulation cannot tell apart
   * - 12
     - the ``2'd0`` arm of ``next_at_marker_1`` never taken
     - needs a cycle without a read while aligned with a marker one slot
       ahead, that is a lane that stops writing one symbol before its
       marker; the lanes write at a common cadence, so no run reached it
   * - 20
     - the ring reset synchronizer's first stage reset to 1
     - caught since ``59aa756``: a packet in the 6th ``ring_clk`` cycle after
       the ring reset is taken, which the specification now forbids
   * - 28
     - a lane's held status group not reset by the core reset
     - the ring side loads the snapshot only after a capture that follows
       the reset's acknowledge, so the stale value is not readable

The 13 mutants of the new logic (``tests/faults/eco_*.patch``) are each
caught by the loss, lead or review runs (``make eco-mutants``) and are
listed as faults of the ECO configurations.

Release 3.1
-----------

The release run of ``f970e46`` drew its mutants from release 3.1's RTL. The
lane caught 26 of 30 and 19 of 20, and the top 27 of 30 and 16 of 20, so both
pass. The release run of ``10acf1f``, on the same RTL with the top laid out
again, gave the same counts and the same survivors at the top. Every survivor at the top is of a kind listed above: lane 2's vote
counts not cleared by the core reset, an elastic buffer entry's gated clock
inverted, the ``2'd0`` arm of ``next_at_marker_1``, two second-write enables
of single entries, an entry's clock gate shut in reset and the saturation of
``MARKER_MISSES``. At the lane, the two first-write and second-write survivors
of single elastic buffer entries and the clock gate shut in reset are of those
kinds too, and two are new:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutation
     - Why the bench does not catch it
   * - 5
     - bit 30 of the proportional term's shift select inverted
       (``cdr_loop_gain_pkg.sv``), from release 3.0
     - the proportional term takes bits 8 to 25 of the scaled error, so
       bit 30 of the fine shift reaches it only through a coarse shift, with
       a proportional shift of 8 or more; the bench runs smaller ones. ``make
       loop-gain`` checks every shift of the package against the plain
       shift, but was not run on this mutant
   * - 17
     - the lane ring's snapshot registers loaded in every ring cycle, not on
       ``snapshot_load``
     - the held status has no reset since release 3.1 and stays stable
       between captures, so the ring side reads the same values a cycle or
       two early. ``make snapshot-stable`` checks that the ring side loads
       only on the synchronized acknowledge, and ``make lock-rules-bad``
       shows it refusing this fault (``tests/faults/snapshot_load_always.patch``)
