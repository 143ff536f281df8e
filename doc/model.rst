Reference model
===============

The reference model describes one lane and the deskew top in Python, from
:doc:`spec`. The loop is modelled exactly in its number formats and its cycle
timing, and the symbol path after the pick shifter is modelled cycle by cycle
in symbols. The model sets the default loop gains and the elastic buffer
thresholds, and it gives the tracking, jitter, fill and throughput figures
that the testbench checks against.

Running the model
-----------------

``make model`` runs every study except the sequence study, which is the same
as::

    python3 model/run_model.py

The run needs Python 3 and NumPy, uses one core and takes about 100 s. It
prints its progress, a table per study and a ``CHECK`` line per check. The
same text goes to ``build/model/results_all.txt`` (``results_NAME.txt`` for
one study), and the run exits with 1 when a check fails.

.. list-table::
   :header-rows: 1

   * - Option
     - Effect
   * - ``--study NAME``
     - runs one study: ``gains``, ``tracking``, ``jitter``, ``acquisition``,
       ``buffer``, ``deskew``, ``lead``, ``restart`` or ``sequence`` (which
       ``make model`` leaves out, see `Sequence-number pairing`_)
   * - ``--release 1.2``
     - decides the alignment by release 1.2's rule instead of release 1.3's
   * - ``--quick``
     - fewer seeds and cycles, about 27 s in all
   * - ``--jitter UI``
     - edge jitter of the tracking study and of the gain check (default 0.30)
   * - ``--out DIR``
     - folder of the result files (default ``build/model``)

Every run first checks that the batch loop used by the gain study gives the
same selects as the cycle loop.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/line8b10b.py``
     - 8b/10b encoder, decoder and code tables
   * - ``model/line.py``
     - line generator, SSC and offset timing, edge jitter, sampler
   * - ``model/loop.py``
     - transition vote, loop filter and pick shifter
   * - ``model/lane_back.py``
     - comma aligner, decoders, marker tracker, skip marking, elastic buffer
   * - ``model/top.py``
     - lane model and deskew with the alignment control
   * - ``model/tracking.py``
     - bit errors and phase error of the picks against the line
   * - ``model/run_model.py``
     - the studies

What the model covers
---------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - How it is modelled
   * - Line
     - One transmitter for all lanes. Alignment block every 512 symbols,
       random payload with 2% control symbols (K23.7, K27.7, K29.7, K30.7),
       running disparity. Bit times follow the triangular SSC (0.5%
       down-spread, random start phase) and the static offset. Each edge is
       displaced on its own, uniformly over the jitter.
   * - Sampler
     - Sample ``m`` is the bit whose jittered interval holds time ``m``, in
       sample periods of the local clock. A lane is delayed by its skew in
       nominal symbol times.
   * - Transition vote
     - Class counts of every 48-sample word and the error
       ``e = count[(s+3) mod 4] + count[s] - count[(s+1) mod 4] - count[(s+2) mod 4]``,
       as specified. Every edge votes, so the loop settles with the edges
       half way between two picks.
   * - Loop filter
     - Integer registers of the specified widths, shifts with truncation
       toward minus infinity, saturation of ``r`` and ``f``, wrap of ``p``.
       All three updates use the registered values of the previous cycle.
       The loop is frozen for the first 8 cycles. Every update that
       restarts the loop after 256 words without transitions is flagged as
       ``idle_restart``.
   * - Pick shifter
     - Word ``w`` is picked from the window of words ``w-1`` and ``w`` at
       window index ``24 + s + 4k`` for ``k`` from 0 to 11. An upward wrap
       drops ``k = 0`` (11 bits), a downward wrap adds ``k = -1`` (13 bits).
   * - Gearbox and comma aligner
     - Works on the bit stream. Lock on the first comma, move after two
       commas at one other offset, drop after 16 code errors in a row. Up to
       two codes a cycle once 10 bits are present.
   * - Decoders and marker tracker
     - Table decoding with the disparity chained from code to code. Marker
       lock on an error-free K28.0 then K28.3, every 512th symbol flagged,
       unlock after two misses or an aligner move.
   * - Elastic buffer
     - ``EB_DEPTH`` entries, 64 unless a study sets it. Cadence 2, 1, 1, 1, 1
       from reset, reads before writes, decisions on the fill at the start of
       the cycle. Removal of the second or third skip of a set, at most 2 a
       set. Addition while the head is a skip, at most 4 a set. Start at
       ``EB_DEPTH/2``, stop on empty, flush on loss of comma lock.
   * - Deskew and alignment
     - 512 slots a lane, a symbol readable 2 cycles after its write, the
       three states, marker records with their sequence numbers, data-paced
       reads with the per-slot rules, the hold limit, the sequence check, the
       drop at a fill of 500 and the fill capture at every marker. The search
       decides once for each of lane 0's markers as the specification
       states, with the pairing and the wait for a sequence number of
       release 1.3. With ``--release 1.2`` it decides as release 1.2 did.

Loop timing
~~~~~~~~~~~

The error of word ``w`` is formed with the select that picked word ``w``. The
integrators take it at the third clock edge after the word entered the input
register, the select replicas at the fourth, and the new select picks word
``w + 4``. Counted from the sample pin, that is the specified loop latency of
5 cycles.

The shifter's window offset of 24 samples is a choice of the model. A
different offset in the RTL moves the picked bits by whole samples against
the voted word and changes only the data path latency.

Results
-------

The figures below come from ``python3 model/run_model.py`` with the default
gains of 6, 12 and 20 and an ``EB_DEPTH`` of 64, unless a table names another
command. Loop runs are 16,000 cycles long and are counted from cycle 2,000.

Loop gains
~~~~~~~~~~

Every candidate runs on the six line cases (30 and 33 kHz SSC, offsets of
-300, 0 and +300 ppm) with two seeds. The 0.38 UI column is added by the
``--jitter`` option. The peak phase error and the acquisition cycle are the
worst run at 0.24 UI. The acquisition cycle is the last cycle in which a pick
left its bit, so a value near 16,000 means that the loop never settled.

.. list-table:: Bit errors in 12 runs per jitter (``python3 model/run_model.py --study gains --jitter 0.38``)
   :header-rows: 1

   * - PROP, FREQ, RAMP
     - 0.24 UI
     - 0.30 UI
     - 0.32 UI
     - 0.38 UI
     - Late peak (UI)
     - Acquired (cycle)
   * - 4, 10, 18
     - 250,344
     - 236,401
     - 259,471
     - 252,770
     - 0.716
     - 15,996
   * - 5, 12, 20
     - 7
     - 17
     - 23
     - 53
     - 0.419
     - 43
   * - **6, 12, 20**
     - **0**
     - **0**
     - **0**
     - **1**
     - **0.322**
     - **137**
   * - 7, 12, 20
     - 0
     - 0
     - 0
     - 0
     - 0.252
     - 367
   * - 8, 12, 20
     - 79,550
     - 0
     - 0
     - 79,537
     - lost
     - 15,998
   * - 6, 11, 20
     - 0
     - 0
     - 0
     - 0
     - 0.290
     - 84
   * - 6, 13, 20
     - 0
     - 0
     - 0
     - 0
     - 0.276
     - 107
   * - 6, 12, 16
     - 0
     - 0
     - 0
     - 77,291
     - 0.277
     - 96
   * - 6, 12, 18
     - 0
     - 0
     - 0
     - 0
     - 0.274
     - 132
   * - 6, 12, 22
     - 0
     - 0
     - 0
     - 0
     - 0.283
     - 100

The defaults are ``PROP_SHIFT`` 6, ``FREQ_SHIFT`` 12 and ``RAMP_SHIFT`` 20.
With a proportional shift of 4 or 5 the step per count is too large for a
loop with four words of delay, and the phase swings by more than the eye
allows. A shift of 8 leaves the loop underdamped, and it loses lock in some
runs at 0.24 and 0.38 UI. A shift of 7 tracks slightly better than 6 but
acquires in almost three times as many cycles. A ramp shift of 16 loses lock
at 0.38 UI, so 20 keeps two steps of margin. Frequency shifts of 11 to 13 and
ramp shifts of 18 to 22 give the same result within the scatter of the runs.

Note that ``r >> 8`` drops the eight low bits of ``r`` every cycle, so the
ramp path works in steps of 2^-16 sample per cycle per cycle. The SSC slope
is 7 to 8 such steps (``r`` of 1,800 to 2,000), and the frequency path takes
up the remainder. In the tracking runs ``|r|`` peaks at 2,352 to 3,120.

Keep ``PROP_SHIFT`` and ``FREQ_SHIFT`` at 16 or below and ``RAMP_SHIFT`` at 24
or below. Above that the shift truncates every negative error to -1, and the
integrators drift.

Phase error over an SSC period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each case is one run of 18,000 cycles at 0.30 UI pp through the whole lane
model. Errors are counted from the first marker read after ``sym_lock``,
which comes 460 to 887 cycles after reset. The phase error is the pick time
less the centre of the unjittered bit, taken over the last SSC period.

.. list-table:: Tracking at 0.30 UI pp (``python3 model/run_model.py --study tracking``)
   :header-rows: 1

   * - SSC
     - Offset (ppm)
     - SSC periods
     - Mean (UI)
     - RMS (UI)
     - Late peak (UI)
     - Early peak (UI)
     - Frequency register (ppm)
   * - 30 kHz
     - -300
     - 3.85
     - +0.017
     - 0.083
     - +0.244
     - -0.288
     - -5,449 to -93
   * - 30 kHz
     - 0
     - 3.95
     - +0.014
     - 0.084
     - +0.269
     - -0.267
     - -5,136 to +200
   * - 30 kHz
     - +300
     - 3.85
     - +0.012
     - 0.086
     - +0.266
     - -0.264
     - -4,846 to +504
   * - 33 kHz
     - -300
     - 4.34
     - +0.016
     - 0.085
     - +0.244
     - -0.291
     - -5,451 to -97
   * - 33 kHz
     - 0
     - 4.24
     - +0.014
     - 0.085
     - +0.252
     - -0.312
     - -5,137 to +207
   * - 33 kHz
     - +300
     - 4.34
     - +0.012
     - 0.086
     - +0.226
     - -0.243
     - -4,850 to +528

All six runs are free of symbol and bit errors over more than three SSC
periods. The mean phase error is below 0.02 UI, so the picks sit at the bit
centre. The frequency register follows the 0.5% sweep with up to 230 ppm of
overshoot at the turning points. The largest excursion, 0.31 UI early, leaves
0.19 UI to the edge of the bit, which is the displacement of an edge at
0.38 UI pp. With ``--jitter 0.38`` the six runs are still free of errors and
every peak stays within 0.27 UI.

Jitter tolerance
~~~~~~~~~~~~~~~~

Every jitter step runs the loop on the six line cases with four seeds, about
4 Mbit in all.

.. list-table:: 24 runs per jitter (``python3 model/run_model.py --study jitter``)
   :header-rows: 1

   * - Jitter (UI pp)
     - Runs with errors
     - Bit errors
     - Error ratio
   * - 0.20 to 0.28, each step of 0.02
     - 0
     - 0
     - 0
   * - 0.30
     - 0
     - 0
     - 0
   * - 0.32 to 0.38, each step of 0.02
     - 0
     - 0
     - 0
   * - 0.40
     - 1
     - 1
     - 2.5e-7

The largest jitter with no error in any run is 0.38 UI pp. The gain study
finds one bit error at 0.38 UI in 12 other runs, so the model supports a
tolerance of about 0.36 UI pp. The specified 0.30 UI pp is met with a margin
of 0.06 UI, and the ``gains``, ``tracking`` and ``jitter`` checks pass at
0.30 UI.

Acquisition
~~~~~~~~~~~

The loop starts from ``f = 0`` at the accepted 0.30 UI pp of edge jitter. A
run counts as acquired at the last cycle in which a pick leaves its bit (for a
static line, also the last cycle with the frequency more than 1,000 ppm off),
within 5,000 cycles. Each SSC line starts at 32 points of its sweep, with 8
seeds at each, so that every start phase covers the worst of four lanes. The
SSC period is counted in cycles of the grade: ``--core-mhz 150`` runs the
study at 6.667 ns, where a 30 kHz sweep lasts 5,000 cycles against 4,444 at
7.5 ns.

.. list-table:: Acquisition from reset (``python3 model/run_model.py --study acquisition``, with and without ``--core-mhz 150``)
   :header-rows: 1

   * - Line
     - Runs acquired
     - 7.5 ns: worst start phase, worst cycle
     - 6.667 ns: worst start phase, worst cycle
   * - static +300 ppm
     - 8 of 8
     - 43
     - 43
   * - static -2,500 ppm
     - 8 of 8
     - 82
     - 82
   * - static -4,000 ppm
     - 8 of 8
     - 746
     - 746
   * - static -4,500 ppm
     - 7 of 8
     - 805
     - 805
   * - static -5,300 ppm
     - 4 of 8
     - 1,009
     - 1,009
   * - 30 kHz SSC, +300 ppm
     - 256 of 256
     - 0.406, 1,289
     - 0.469, 1,078
   * - 30 kHz SSC, -300 ppm
     - 256 of 256
     - 0.375, 1,726
     - 0.344, 2,053
   * - 33 kHz SSC, +300 ppm
     - 256 of 256
     - 0.438, 1,172
     - 0.406, 1,314
   * - 33 kHz SSC, -300 ppm
     - 256 of 256
     - 0.406, 1,497
     - 0.375, 1,702

The loop pulls in from reset up to about 0.40% slow. A slower static line
can hold the loop in a false lock at a lower frequency. With SSC the line
passes through the pull-in range in every period, so the loop acquires from
any start phase. The worst runs start a little before the deepest point of
the sweep (phase 0.5), where a lane can hold a false lock far from the
line's frequency and slip bits until the sweep takes the line back into its
pull-in range. At 6.667 ns the sweep is slower in cycles, so that wait is
longer.

For a loss of transitions, one lane's samples stay at 0 for a number of
cycles after the loop has settled, and the loss ends at 16 points of one SSC
period. As in the RTL, a word without transitions holds the ramp and
frequency integrators, and after 256 such words the loop restarts from the
centre of the accepted rates (``f`` = 7,884, -2,500 ppm) with no ramp. A run
counts as reacquired when no pick leaves its bit in the last part of the
4,000 cycles after the transitions return.

.. list-table:: Reacquisition after a loss of transitions at 7.5 ns (same command)
   :header-rows: 1

   * - Loss (cycles)
     - 30 kHz, +300 ppm
     - 30 kHz, -300 ppm
     - 33 kHz, +300 ppm
     - 33 kHz, -300 ppm
   * - 100
     - 16 of 16, 0
     - 16 of 16, 7
     - 16 of 16, 0
     - 16 of 16, 29
   * - 255
     - 16 of 16, 0
     - 16 of 16, 6
     - 16 of 16, 6
     - 16 of 16, 2
   * - 600
     - 16 of 16, 17
     - 16 of 16, 83
     - 16 of 16, 7
     - 16 of 16, 0
   * - 1,000
     - 16 of 16, 102
     - 16 of 16, 2
     - 16 of 16, 71
     - 16 of 16, 25
   * - 10,000
     - 16 of 16, 12
     - 16 of 16, 36
     - 16 of 16, 31
     - 16 of 16, 21
   * - 100,000
     - 16 of 16, 28
     - 16 of 16, 2
     - 16 of 16, 32
     - 16 of 16, 9

Each cell gives the runs reacquired and the worst number of cycles after the
return. At 6.667 ns all 384 runs reacquire as well, within 62 cycles. Two
more sets of runs look for the worst case. In the first, the loss runs from
each of 8 SSC phases to each of 8 and lasts one SSC period more than the
distance between them: all 64 runs of each line reacquire, within 102 cycles
at 7.5 ns and 72 at 6.667 ns. In the second, the loss starts 300, 458 or 700
cycles after reset, while the loop is still pulling in, and lasts 2,222 or
5,000 cycles: all 24 runs of each line reacquire, within 53 cycles at 7.5 ns
and 51 at 6.667 ns. A hold alone, without the restart, left some of these
runs slipping thousands of cycles after the return, because the held
frequency and ramp could be far from the line's when the loss ended far along
the sweep or inside the pull-in.

The acquisition bounds of the specification add the steps after the loop to
the worst loop figures (1,726 from reset and 102 after a loss at 7.5 ns,
2,053 and 72 at 6.667 ns), each rounded up to the next hundred plus 100.
With release 1.3's pairing the markers on all lanes take two marker intervals
and the lead of the most delayed lane. The study prints the bounds as 4,200
cycles from reset and 2,500 after a loss at 7.5 ns, and 4,500 and 2,400 at
6.667 ns. It counts the lead as 464 symbols where the specification counts
480 symbols as written and the added skip symbols (1,247 against 1,268
cycles), which gives the same bounds once rounded. It checks the bounds
against the whole model of four lanes and the deskew. Those runs start at
the worst start phase of each line, with skews of 464, 0, 233 and 97
symbols, and stop lane 1 for 10,000 cycles from the bound from reset.

.. list-table:: First aligned output in the whole model (same command)
   :header-rows: 1

   * - Line
     - 7.5 ns: from reset, seeds 0 and 1
     - 7.5 ns: after the loss
     - 6.667 ns: from reset
     - 6.667 ns: after the loss
   * - 30 kHz SSC, +300 ppm
     - 2,599 and 2,599
     - 1,228 and 1,228
     - 2,172 and 2,172
     - 927 and 927
   * - 30 kHz SSC, -300 ppm
     - 3,456 and 2,601
     - 1,665 and 1,237
     - 2,602 and 3,457
     - 937 and 937
   * - 33 kHz SSC, +300 ppm
     - 2,598 and 2,172
     - 1,653 and 1,226
     - 2,172 and 2,599
     - 928 and 1,356
   * - 33 kHz SSC, -300 ppm
     - 2,601 and 3,030
     - 1,662 and 1,662
     - 3,457 and 3,456
     - 937 and 937

Release 1.3's pairing makes every run align one frame (427 to 429 cycles)
later than release 1.2's rule, because the first marker that every lane
records is passed over while no lane is paired yet. That comparison was made
with the study at 0.20 UI pp, where ``--release 1.2`` printed release 1.2's
bounds of 3,200 and 2,000 cycles. ``--release 1.2`` has not been run at
0.30 UI pp.

The hold and the restart change nothing while the line has transitions,
because every 12-bit word of an 8b/10b line holds some. ``make model`` with
and without them (release 1.0's model) printed the same figures in the gain,
tracking, jitter, buffer and deskew studies. Only the acquisition study
differs.

The model has no reset synchronizers or register reload, which the bound
allows 100 cycles for, and its deskew reads a symbol 2 cycles after its
write, so its figures are a few cycles below what the RTL can give.

Elastic buffer fill
~~~~~~~~~~~~~~~~~~~

The runs use 0.20 UI pp, so that no bit error disturbs the buffer. On a
static line the frequency register starts at the line's offset, because the
loop does not pull in from 0 at 0.53% slow.

.. list-table:: Thresholds ``EB_DEPTH/2 - 4`` and ``EB_DEPTH/2 + 4``, 16,000 cycles (``python3 model/run_model.py --study buffer``)
   :header-rows: 1

   * - Depth
     - Line
     - Fill
     - Additions per interval (most in a set)
     - Removals per interval (most in a set)
   * - 32
     - 0.53% slow, no SSC
     - 8 to 13
     - 2.58 (3)
     - 0
   * - 32
     - 30 kHz SSC, -300 ppm
     - 9 to 13
     - 1.42 (3)
     - 0
   * - 32
     - 33 kHz SSC, +300 ppm
     - 9 to 13
     - 1.04 (3)
     - 0
   * - 32
     - +300 ppm, no SSC
     - 17 to 21
     - 0
     - 0.05 (1)
   * - 48
     - 0.53% slow, no SSC
     - 16 to 21
     - 2.58 (3)
     - 0
   * - 48
     - 30 kHz SSC, -300 ppm
     - 17 to 21
     - 1.36 (3)
     - 0
   * - 48
     - 33 kHz SSC, +300 ppm
     - 17 to 21
     - 1.02 (3)
     - 0
   * - 48
     - +300 ppm, no SSC
     - 25 to 29
     - 0
     - 0.05 (1)
   * - 64
     - 0.53% slow, no SSC
     - 24 to 29
     - 2.61 (3)
     - 0
   * - 64
     - 30 kHz SSC, -300 ppm
     - 25 to 29
     - 1.39 (3)
     - 0
   * - 64
     - 33 kHz SSC, +300 ppm
     - 25 to 29
     - 1.02 (3)
     - 0
   * - 64
     - +300 ppm, no SSC
     - 32 to 37
     - 0
     - 0.03 (1)

No run overflows, underflows or restarts the buffer, and no symbol error
appears after the first marker. The thresholds ``EB_DEPTH/2 - 4`` and
``EB_DEPTH/2 + 4`` serve all three depths. Because the SSC is a down-spread,
the line is slower than the local cadence for most of the time, and the fill
stays at ``EB_LOW`` and just below it. At most 3 additions and 1 removal are
made in a set, against the limits of 4 and 2. At the default depth of 64 the
fill keeps 24 entries from empty and 27 from full. At 32 it keeps 8 and 11.

Deskew fill and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~

The runs have four lanes of 12,000 cycles at 0.20 UI pp. A lane's lead is
the largest skew less its own. The fill is counted in slots when the lanes
present the marker.

.. list-table:: Deskew at ``EB_DEPTH`` 64 (``python3 model/run_model.py --study deskew``)
   :header-rows: 1

   * - Skew (symbols)
     - Line
     - Markers
     - Fill less lead
     - Largest fill
     - Symbols per cycle
   * - 0, 0, 0, 0
     - 30 kHz, -300 ppm
     - 26
     - 3 to 5
     - 5
     - 4.7999
   * - 0, 155, 310, 464
     - 33 kHz, +300 ppm
     - 24
     - 2 to 5
     - 469
     - 4.7996
   * - 0, 0, 0, 464
     - 30 kHz, -300 ppm
     - 24
     - 2 to 5
     - 469
     - 4.8001
   * - 464, 0, 0, 0
     - 33 kHz, -300 ppm
     - 25
     - 2 to 5
     - 469
     - 4.8000
   * - 232, 464, 0, 77
     - 30 kHz, +300 ppm
     - 24
     - 2 to 5
     - 469
     - 4.8001

No run drops the alignment or gives a misaligned slot or a symbol error. At
the largest skew of 464 symbols the fill at a marker is at most 469, which is
27 below ``FILL_LIMIT`` (496) and 31 below the drop at 500. No lane's fill at
a marker is more than 5 above its lead, so the specified margin of 32 over
the skew leaves room for the larger skip differences that the model does not
provoke. Throughput counts every valid output symbol from the first aligned
output to the end of the run and is 4.80 symbols per cycle in every case.

Lead beyond the accepted skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lanes 0, 2 and 3 have no skew and lane 1 lags by the given lead, on the two
line extremes. The deskew counts the lead after the elastic buffers at every
decision and refuses a count above 480 once for each marker decided while
every lane is paired, as the specification says.

.. list-table:: Lead at the inputs and its outcome, 8,000 cycles (``python3 model/run_model.py --study lead``)
   :header-rows: 1

   * - Lead at the inputs
     - Counted, 30 kHz -300 ppm
     - Counted, 33 kHz +300 ppm
     - Outcome on both lines
   * - 0
     - 0 to 1
     - 1
     - aligned
   * - 464
     - 463
     - 464
     - aligned
   * - 465
     - 464 to 465
     - 464 to 465
     - aligned
   * - 472
     - 472
     - 472 to 473
     - aligned
   * - 480
     - 479
     - 478
     - aligned
   * - 490 to 600
     - the lead -2 to +4
     - the lead -1 to +1
     - refused at every marker decided while every lane is paired (13 to
       15 in each run), lanes 0, 2 and 3 flagged

No run gives a valid symbol after a refusal, a misaligned slot or a drop.
A count differs from the lead at the inputs by a few symbols, because the
lanes' elastic buffers fill differently. The model starts every buffer alike
and never writes the thresholds, so the spread of 16 that the limit allows
is not reached here.

Idle restart status
~~~~~~~~~~~~~~~~~~~

One lane on the 30 kHz, -300 ppm line at 0.20 UI pp has its samples at 0 for
a number of cycles from cycle 2,000. The study takes the run of words
without transitions from the vote's counts and the words that the loop
flags as ``idle_restart``, and checks that the flag is set from the 257th
word of the loss up to the first word with transitions again, and never
after a shorter loss. A 200-cycle loss sets it in no word, and the losses of
300 and 10,000 cycles set it from the 257th word on.

.. list-table:: Idle restart after a loss (``python3 model/run_model.py --study restart``)
   :header-rows: 1

   * - Loss (cycles)
     - Words without transitions
     - ``idle_restart``
     - First word set
     - Words set
   * - 200
     - 199
     - never
     -
     - 0
   * - 255
     - 255
     - never
     -
     - 0
   * - 256
     - 256
     - set
     - 257
     - 1
   * - 300
     - 300
     - set
     - 257
     - 45
   * - 10,000
     - 9,999
     - set
     - 257
     - 9,744

The last word set is the first word with transitions in every run. The
first word of a loss can still hold a transition against the last sample
before it, so the 200- and 10,000-cycle losses have one word without
transitions less than their length. The same figures are printed by
``make model``.

Sequence-number pairing
~~~~~~~~~~~~~~~~~~~~~~~

The model decides the search by release 1.3's rule unless ``--release 1.2``
is given. With that option ``python3 model/run_model.py`` printed every
figure of the earlier model's ``make model`` run unchanged, so the option
keeps release 1.2's behaviour.

The study corrupts one sequence number on one lane and runs the deskew with
release 1.3's rule, and with release 1.2's beside it. Run it with ``make
model-seq``, which is::

    python3 model/run_model.py --study sequence --out build/model_seq

It takes about 2 minutes, writes ``results_sequence.txt`` and every sweep case in
``sequence_sweep.csv``, and is left out of ``make model``. ``make
model-seq-bad`` runs it with ``--release 1.2`` and passes only when the study
refuses that rule for symbols of a wrong interval and for ``deskew_overflow``,
which it finds in all seven patterns and in 24 of the 576 sweep cases.

The lanes run on the 30 kHz SSC, -300 ppm line at 0.20 UI pp for 7,000
cycles, once for each skew set, and the deskew runs again for each
corruption. The number is changed where the lane writes it into its strip,
as a line error that decodes to another data byte would do. The value is
one below, one above, two above, or 128 away from the true number. The corrupted marker
is the first, second or third that the lane records in ``SEARCH``.

In these runs every lane locks before the same marker, so every lane would
first record that marker. The study therefore also sets
``ALIGN_CONTROL.enable`` just before lane 0 writes its first marker after the
locks, or just after the first, second or third lane writes that marker, as
when that lane is the last to lock. In the model, release 1.2's
``deskew_overflow`` needs such a start, because it comes only from lane 0
missing a marker that the other lanes record.

.. list-table:: The seven patterns at skews 0, 100, 50 and 20 symbols (``make model-seq``)
   :header-rows: 1

   * - #
     - Lane, marker, value
     - Search starts
     - 1.2 wrong symbols
     - 1.2 ``deskew_overflow``
     - 1.2 aligned (delay)
     - 1.3 wrong symbols
     - 1.3 ``deskew_overflow``
     - 1.3 aligned (delay)
   * - 1
     - 1, first, one above
     - before lane 0
     - 1,528
     - none
     - 3,028 (2,139)
     - 0
     - none
     - 1,742 (426)
   * - 2
     - 1, second, one above
     - after lane 0
     - 1,528
     - none
     - 3,457 (2,141)
     - 0
     - none
     - 2,172 (430)
   * - 3
     - 1, first, one above
     - after lane 3
     - 1,528
     - none
     - 3,028 (1,712)
     - 0
     - none
     - 1,742 (0)
   * - 4
     - 1, second, one above
     - after lane 3
     - 1,528
     - none
     - 3,457 (2,141)
     - 0
     - none
     - 2,172 (430)
   * - 5
     - 1, second, one above
     - after lane 2
     - 1,528
     - none
     - 3,457 (2,141)
     - 0
     - none
     - 2,172 (430)
   * - 6
     - 0, first, one below
     - after lane 0
     - 0
     - lane 3
     - 1,742 (426)
     - 0
     - none
     - 2,172 (430)
   * - 7
     - 0, first, one below
     - before lane 3
     - 0
     - lane 3
     - 1,742 (426)
     - 0
     - none
     - 2,172 (430)

'Aligned' is the first output of an alignment with every lane at the same
marker, in cycles from reset, and the delay compares it with the same run
without the corruption.

In patterns 1 to 5 release 1.2 aligns lane 1, the most delayed lane, one
interval off. It gives 1,528 symbols of the wrong interval, three intervals
less their skip symbols, until the third bad interval drops the alignment,
and aligns correctly 1,712 to 2,141 cycles later than without the
corruption. In patterns 6 and 7 lane 0 has missed the marker that the other
lanes record first, and its own first number reads as that marker's. Lane 3,
20 symbols behind lane 0, then counts 492 symbols after the marker and is
refused. The two patterns are the two ends of the 16 cycles between lane 0's
and lane 3's markers, and no other case of the sweep at these skews sets
``deskew_overflow``. In every pattern release 1.3 passes the markers over
while the corrupted lane is not paired, and then aligns correctly.

The sweep takes every lane as the corrupted lane, its first, second and third
marker of the search, the four values, and the four search starts, at three
skew sets. The leading lane case keeps lane 0 at 0 and moves the other lanes
364 symbols later (0, 464, 414 and 384), and the lagging lane case moves lane
1 to 464 (0, 464, 50 and 20). Each set has 192 cases, and in 152 of them the
corrupted marker is written in ``SEARCH``. In the other 40 it is the marker
after the one aligned on, in the first aligned interval.

.. list-table:: The sweep, 192 cases a skew set (same command)
   :header-rows: 1

   * - Skews
     - 1.2 runs one interval off
     - 1.2 runs with ``deskew_overflow``
     - 1.3 runs with wrong symbols or ``deskew_overflow``
     - 1.3 largest delay (cycles), two above apart
     - 1.3 latest first output (cycles)
   * - 0, 100, 50, 20
     - 7
     - 1
     - 0
     - 859, 1,286
     - 3,028
   * - 0, 464, 414, 384
     - 8
     - 0
     - 0
     - 859, 1,286
     - 3,457
   * - 0, 464, 50, 20
     - 7
     - 1
     - 0
     - 859, 1,286
     - 3,028

Every release 1.3 case gives no symbol of a wrong interval, sets no
``deskew_overflow``, never drops, aligns at most two markers later than
without the corruption, three for a number two above, and gives its first
aligned output within 4,900 cycles, under the specification's 5,500 at
7.5 ns. The delay is 0 in
183 cases, one marker in 189, two markers in 192 and three markers in 12.
Release 1.2 gives a wrong interval in 22 cases and ``deskew_overflow`` in
2.

A number two above on the lane that writes its markers last costs a
third marker in those 12 cases (1,286 cycles at most, within the
specification's three intervals of 1,297). When the other lanes write the
number that the corrupted record already holds, the look finds every lane
holding it and passes it over, because the corrupted lane is not paired,
and the marker before it was never looked at. The first version of the
study tried no such value; the value was added after the design review
found the case (:doc:`design_review`).

For every other value the largest delay is 859 cycles, within the
specification's two marker intervals of 865 cycles. A first version of the specification bounded the
delay by two frames of the line (858 cycles), and the study refused it by
one cycle, so the specification now counts the skip symbols that an
elastic buffer adds to an interval as written. The alignment itself moves by
exactly two markers. The extra cycle comes from the elastic buffer. In the
first case of the sweep with 859 cycles (skews 0, 100, 50 and 20, lane 0's
second marker one below, the search after lane 0) lane 1 writes the two
markers 430 and 429 cycles apart, while the line delivers the two frames in
857.5 cycles, because lane 1's buffer holds 27 symbols at the earlier marker
and 29 at the later one.

The last part corrupts the marker after the one aligned on, so that the
sequence check meets it in the first aligned interval. It runs at skews 0,
100, 50 and 20 with the four search starts, 48 runs for each release.

.. list-table:: Corruption in the first aligned interval (same command)
   :header-rows: 1

   * - Corrupted lane
     - Runs
     - Alignment kept, at the cycle of the run without it
     - Bad intervals
     - Wrong symbols, ``deskew_overflow``, drops
   * - 0
     - 12
     - 12
     - 2
     - none
   * - 1, 2 or 3
     - 36
     - 36
     - 1
     - none

Release 1.2 gives the same, since nothing changes in ``ALIGNED``. A
corrupted number on lane 0 makes two intervals bad, because the next marker
is compared with it, so with ``miss_limit`` at 1 or 2 it drops the
alignment.

What the model leaves out
-------------------------

- The register ring, its crossings, the reload, the resets, scan and clock
  gating. The loop is frozen for 8 cycles at the start and never again.
  ``idle_restart`` is given for each word as the core side collects it, not
  as ``LANE_STICKY`` reads it after a snapshot.
- Cycle-exact timing of the symbol path. The aligner, decoder and deskew
  delays are constants, so fills can differ from the RTL by a symbol or two.
- The lane map, ``link_err``, the output register and the latencies.
- Corrupted symbols other than a sequence number, and different lines on
  different lanes. A lane loss is modelled only as samples held at 0. The
  hold limit is modelled but no study provokes it.
- Jitter other than independent uniform edge jitter, such as sinusoidal
  jitter, intersymbol interference or duty-cycle distortion.
- Error ratios below about 2.5e-7, which the 4 Mbit per jitter of the jitter
  study cannot resolve.

Open points
-----------

- A static line slower than about 0.40% is not acquired reliably from reset.
  Lines within the specification always carry the SSC and are acquired.
- A loss is modelled as samples held at 0. Noise from an idle front end
  would keep the integrators moving, so the front end must squelch it.
- The model's elastic buffer is not flushed when the comma aligner moves
  while locked. Up to ``EB_DEPTH/2`` symbols read after ``sym_lock`` rises
  can therefore come from the old alignment. The deskew is not affected,
  because it starts reading at a marker.
