Loop and latency at the 150 MHz line
====================================

The 150 MHz grade of release 3.0 runs ``core_clk`` at 6.667 ns on a 1.8 Gb/s
line and still takes 48 samples a lane per cycle. The loop, the elastic
buffers and the deskew work in cycles, so the line only has to be given to
them in cycles. This record checks the loop and both latencies at that line,
first in the reference model and then on the RTL with the latency test.

The line in cycles
------------------

The testbench's line model (``tb/cdr_tb_line.sv``) sets each bit's length as
4 samples divided by ``(1 - 0.005 * triangle) * (1 + offset)`` and takes 48
samples a cycle, so a cycle carries 12 nominal bits at any clock period. The
offset and the jitter are given in parts per million and in UI of that bit,
so they are the same in cycles too. The one term in time is the position in
the spread, which the line counts as ``cycle * 7.5 ns * ssc_khz`` whatever
the clock period. The reference model is built the same way: 4 samples a
bit, 48 a cycle, and the 7.5 ns clock period in the spread's period alone
(``model/line.py``, now the line configuration's ``period_ns``). At 150 MHz
the line therefore differs from the 133.33 MHz line in its SSC period in
cycles and in nothing else.

With a clock period ``T`` the SSC period is ``1 / (f * T)`` cycles. The line
model gives ``1 / (f_line * 7.5 ns)``, so the frequency that it must be given
is ``f_line = f * T / 7.5 ns``, which is ``f * 8/9`` at ``T = 20/3 ns``.

.. list-table::
   :header-rows: 1

   * - SSC
     - Period at 7.5 ns
     - Period at 6.667 ns
     - ``ssc_khz`` given to the line
   * - 30 kHz
     - 4,444.4 cycles
     - 5,000.0 cycles
     - 26.666666666667
   * - 33 kHz
     - 4,040.4 cycles
     - 4,545.5 cycles
     - 29.333333333333

``tests/grade150/run.sh`` computes ``f * 1000 / (150 * 7.5)`` to 12 decimals,
and the test prints the period that the line then has. The spread's slope is
8/9 of the 133.33 MHz line's in cycles, so the loop's ramp has less to
follow, and three periods take 15,000 cycles at 30 kHz instead of 13,333.

The simulator keeps time in picoseconds, so a half period of 3.333 ns gives
a clock of 6.666 ns, which the test measures and prints. Every figure is
counted in cycles, and only the ratio to the 25 MHz ``ring_clk`` depends on
the clock period.

Running the checks
------------------

The targets are defined in ``tests/grade150.mk``.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``make grade150-model``
     - ``python3 model/run_model.py --study latency --core-mhz 150``, the four
       lines through four lanes and the deskew, into ``build/grade150/model``
   * - ``make grade150-loop``
     - the latency test on the RTL for the four lines one after the other
       (``tests/grade150/run.sh``), then ``tests/grade150/judge.py`` on the
       logs in ``build/grade150/loop``
   * - ``make grade150-bad``
     - the bad cases below, into ``build/grade150/bad``

``GRADE150_SOURCE`` names the tree whose ``rtl/``, ``tb/`` and
``tests/latency/`` the latency runs read (default ``.``). Every run uses
skew 37, 250, 0 and 131 symbols, jitter of 0.30 UI peak to peak and an SSC
start phase of 0.3, and the RTL runs keep 16,000 aligned cycles. The latency
test takes ``+period_ns`` for the clock and ``+min_ssc_periods`` for the
periods it requires, and prints its ``LATENCY core_clk`` line only when the
second is given. The judge refuses a run whose measured clock is more than
1 ps off 1000/150 ns, whose line has another SSC period than
``1 / (f * T)`` within half a cycle, that covers fewer than three periods of
it, or that shows a symbol error, a buffer fault, a latency above its bound
or a verdict other than ``LATENCY PASS``.

What was run
------------

The RTL runs read a tree made from commit ``19515c6`` with the latency test
of this change::

  git archive 19515c6 rtl tb tests/latency/latency.f | tar -x -C build/grade150/src
  cp tests/latency/cdr_rx_latency_tb.sv build/grade150/src/tests/latency/
  make -f Makefile -f tests/grade150.mk grade150-model GRADE150_SOURCE=build/grade150/src
  make -f Makefile -f tests/grade150.mk grade150-loop GRADE150_SOURCE=build/grade150/src
  make -f Makefile -f tests/grade150.mk grade150-bad GRADE150_SOURCE=build/grade150/src

The targets took 18 s, 9 s and 42 s, at one core for the model and four
simulator threads. ``grade150-loop`` was also run on the working tree, whose
``rtl/`` then differed from ``19515c6`` in the lane, its loop filter, gearbox,
comma aligner and ring, the top and a new sample hold unit
(``GRADE150_BUILD=build/grade150/worktree``). It passed with the same figures
in every ``LATENCY`` line.

Results
-------

The RTL passed every run. The 30 kHz line at -300 ppm printed::

  latency: first aligned output at edge 2265, 16000 cycles of traffic follow
  LATENCY cycles 16000 aligned of 16000 run, 3.20 SSC periods at 26.7 kHz, -300 ppm
  LATENCY symbols checked 76817, symbol errors 0 (0 wrong, 0 right but flagged, 0 lane cycles with link_err)
  LATENCY elastic buffer overflows 0, underflows 0, deskew overflows 0 (lanes 0 to 3: 0 0 0 0, 0 0 0 0, 0 0 0 0)
  LATENCY alignment starts 1, drops 0, hold limits 0, bad intervals 0, comma lock losses 0
  LATENCY loop 5 (min 5, max 5 over 4 lanes, bound 6)
  LATENCY pipeline 13 (min 11, max 13 over 73764 symbols, bound 16)
  LATENCY core_clk 6.666 ns, SSC period 5000.0 cycles (30.00 kHz at this clock), 3.20 periods aligned, at least 3.00 required
  LATENCY PASS

.. list-table:: RTL, ``make grade150-loop``
   :header-rows: 1

   * - Offset
     - SSC
     - SSC period
     - Cycles aligned
     - SSC periods
     - Symbols checked
     - Wrong symbols
     - Loop latency
     - Pipeline latency
     - Verdict
   * - +300 ppm
     - 30 kHz
     - 5,000.0
     - 16,000
     - 3.20
     - 76,821
     - 0
     - 5
     - 11 to 12
     - pass
   * - +300 ppm
     - 33 kHz
     - 4,545.5
     - 16,000
     - 3.52
     - 76,818
     - 0
     - 5
     - 11 to 12
     - pass
   * - -300 ppm
     - 30 kHz
     - 5,000.0
     - 16,000
     - 3.20
     - 76,817
     - 0
     - 5
     - 11 to 13
     - pass
   * - -300 ppm
     - 33 kHz
     - 4,545.5
     - 16,000
     - 3.52
     - 76,816
     - 0
     - 5
     - 11 to 13
     - pass

Every RTL run counted no elastic buffer overflow or underflow, no deskew
overflow or collision, one alignment start and no drop. The loop latency is
measured before the workload with one word of late edges on each quiet lane,
as at 7.5 ns. The pipeline latency is taken over the last 15,500 cycles of
the window. The elastic buffer residence was 20 to 25 cycles and the sample
pin to buffer write 6 to 8 cycles, against 21 to 25 and 6 to 8 in ``make
latency`` on the same tree at 7.5 ns.

.. list-table:: Reference model, ``make grade150-model``
   :header-rows: 1

   * - Offset
     - SSC
     - SSC period
     - Cycles run (aligned)
     - SSC periods
     - Symbols checked
     - Wrong symbols
     - Loop latency
     - Pipeline latency
     - Verdict
   * - +300 ppm
     - 30 kHz
     - 5,000.0
     - 19,100 (17,354)
     - 3.47
     - 83,300
     - 0
     - 5
     - 5 to 6
     - pass
   * - +300 ppm
     - 33 kHz
     - 4,545.5
     - 17,737 (15,991)
     - 3.52
     - 76,759
     - 0
     - 5
     - 5 to 6
     - pass
   * - -300 ppm
     - 30 kHz
     - 5,000.0
     - 19,100 (16,925)
     - 3.38
     - 81,240
     - 0
     - 5
     - 5 to 6
     - pass
   * - -300 ppm
     - 33 kHz
     - 4,545.5
     - 17,737 (15,990)
     - 3.52
     - 76,753
     - 0
     - 5
     - 5 to 6
     - pass

The model checks every link symbol against the line from the first aligned
output on, and counts a symbol left out between two given ones unless the
elastic buffer removed it as a skip. It measures the loop latency with a word
of 12 late edges on the live line, three a lane one SSC period apart, each
placed where its step of the phase crosses a sample boundary. The first
select that differs from the undisturbed run comes 4 words later, which is 5
cycles from the sample pin.

The model's pipeline latency is not the RTL's. The model writes the elastic
buffer 5 to 6 cycles after the sample pin where the RTL writes it 6 to 8
cycles after, and it gives a symbol to the deskew and to the link in the
cycle that the buffer reads it, without the lane output register and the
top's stations. The RTL figure is the one to hold against the bound of 16.

Bad cases
---------

``make grade150-bad`` passes only when each case below is refused for its
own fault.

.. list-table::
   :header-rows: 1

   * - Case
     - Input
     - Refused with
   * - model, corrupted lane
     - ``--corrupt-lane 2``, one bit of lane 2 inverted in the middle of each
       run
     - 2, 4, 2 and 2 wrong symbols, ``CHECK no wrong symbol ...: FAIL``
   * - model, short
     - ``--periods 2``
     - 2.47, 2.52, 2.38 and 2.52 periods, ``CHECK at least 3 SSC periods
       aligned in every run: FAIL`` with the symbol check passing
   * - ``symbol``
     - +300 ppm, 30 kHz, ``+corrupt_lane=2``
     - ``symbol errors 1 (1 wrong ...)``, ``LATENCY FAIL``, and the judge's
       ``symbol errors 1``
   * - ``short``
     - +300 ppm, 30 kHz, ``+cycles=14000``
     - ``2.80 SSC periods aligned, at least 3.00 required``, ``LATENCY
       FAIL``, and the judge's ``periods covered 2.80, at least 3 required``
   * - ``spread``
     - +300 ppm, 30 kHz given to the line unscaled
     - the judge's ``SSC period 4444.4 cycles, 5000.0 expected``
   * - ``clock``
     - +300 ppm, 30 kHz, no ``+period_ns``
     - the judge's ``core_clk 7.500 ns, 6.667 ns expected``

The ``short`` run is the length of ``make latency``, which covers 3.15
periods of the 7.5 ns line and 2.80 of this one. The test passes ``spread``
and ``clock``, because it checks the line only in the line's own cycles, so
the judge alone refuses them. In ``spread`` the test printed ``SSC period
4444.4 cycles (33.75 kHz at this clock)``, a spread outside the accepted 30
to 33 kHz.

Default behaviour
-----------------

The model's new options (``--core-mhz``, ``--periods``, ``--corrupt-lane``)
apply to ``--study latency`` alone, and ``make model`` leaves that study out.
``python3 model/run_model.py --out DIR`` and ``python3 model/run_model.py
--study sequence --out DIR`` were run on a copy of ``model/`` at ``19515c6``
and on a copy with this change. The printed text and the result files were
identical except for the seconds of each study and the result path.

``make latency latency-bad`` was run with ``RELEASE_SOURCE`` on two trees
with the ``rtl/`` and ``tb/`` of ``19515c6``, one with the latency test as
committed and one with this change. The printed output was identical but for
the line naming the sources, and the logs differed only in the line numbers
of three compiler warnings.

Not checked
-----------

- Timing at 6.667 ns, which this record does not judge. The constraints and
  the sign-off moved to 6.667 ns after these runs (``runs/make_signoff.rst``).
- The testbench's runs at 150 MHz. Its runs give the line 30 or 33 kHz in
  7.5 ns cycles, so ``+period_ns=6.667`` alone would give a spread of 33.75
  or 37.1 kHz, and six of them fail at 6.667 ns for the ring's sake
  (``runs/cdr_3_0_bench.rst``).
- Acquisition times in microseconds, jitter tolerance, the lead runs of the
  latency test and the loop latency on the RTL under traffic.
- Other stimulus seeds and SSC start phases. Each line was run once.
- Gate-level simulation and the layouts.
