Release 2.0 at 6.667 ns and the timing of release 3.0
=====================================================

Release 2.0 at 6.667 ns
-----------------------

``make measure-2.0-grade150`` takes release 2.0's tree, sets ``core_clk`` and
its one-period bounds to 6.667 ns in both functional SDCs, keeps the port
budgets as released, and runs the sign-off's timing checks on the layouts
that ``make signoff-2.0`` built (run of 01:42 UTC on 2026-12-26 in the
working tree; the same classes came from a copy of the release 2.0 run's
build at 23:00). Setup misses only at the slow
corner in the functional mode; the fast corner and shift mode meet.
``scripts/slack_classes.py`` folds the misses into classes::

  slack-classes: cdr_lane/timing/func/slow_1p08V_125C/sta.tsv: 85 of 3631 setup endpoints under 0.000 ns
    -0.443 ns    48  sample_in[*] -> sample_q[*]$_SDFF_PP0_/D
    -0.431 ns     4  scan_in[*] -> u_buffer.g_entry[*].u_entry.g_group[*].stored[*]$_SDFF_PP0_/SCD
    -0.248 ns    23  u_ring.u_core_config.g_group[*].stored[*]$_SDFF_PP0_/Q -> u_filter.frequency_q[*]$_SDFFE_PP0P_/D
    -0.090 ns     6  u_gearbox.chunk_count[*]$_SDFF_PP0_/Q -> u_align.codes[*]$_SDFF_PP0_/D
    -0.055 ns     1  u_ring.u_core_config.g_group[*].stored[*]$_SDFF_PP0_/Q -> u_filter.phase[*]$_SDFF_PP0_/D
    -0.016 ns     1  u_ring.u_core_config.g_group[*].stored[*]$_SDFF_PP0_/Q -> u_filter.wrap_down$_SDFF_PP0_/D
    -0.016 ns     1  u_vote.phase_error[*]$_SDFF_PP0_/Q -> u_filter.ramp_q[*]$_SDFFE_PP0P_/D
    -0.008 ns     1  u_ring.u_core_config.g_group[*].stored[*]$_SDFF_PP0_/Q -> u_filter.wrap_up$_SDFF_PP0_/D
  slack-classes: cdr_rx/timing/func/slow_1p08V_125C/sta.tsv: 4 of 4028 setup endpoints under 0.000 ns
    -0.168 ns     4  scan_in[*] -> u_lane0/scan_in[*]

The top's sign-off also reads the lane's own worst path from its view as a
minimum period at each lane's ``core_clk`` pin::

  fail min_period/func/slow_1p08V_125C: -0.24891 ns (at least 0), u_lane0/core_clk; 4 of 4 endpoints miss

The gain path runs from a stored configuration bit through two inverters and
about 30 gates: the 5-bit shift's multiplexer levels, the three-input sum of
the frequency integrator and its saturation, with 0.338 ns of the scan
flop's setup at the end. The chunk count path starts with a NOR and two
inverters that decode the count for the aligner's two slots, ahead of the
slots' serial logic. The sample path is the lane's share of a budget that the
top's hold delay cells took; the scan paths are the functional budgets of the
scan ports. The causes and fixes are in :doc:`../doc/spec` (Speed grades).

Release 3.0
-----------

Both levels from the RTL through every stage at 6.667 ns, from the release
run of ``da54426`` (``runs/make_signoff.rst``). The register paths' margins, latch
endpoints apart, from the sign-off's timing facts:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 at 6.667 ns
     - Release 3.0 at 6.667 ns
     - Release 3.0 at 7.5 ns
   * - Lane setup, slow corner
     - -0.443 (85 endpoints)
     - +0.109 (``scan_in[3:0]`` at its 5.5 ns budget)
     - +0.942
   * - Lane hold, fast corner
     - +0.143
     - +0.135
     - +0.135
   * - Top setup, slow corner, register and port paths
     - -0.168 (4 endpoints)
     - +0.383 (SRAM reads); ``scan_in[3:0]`` to lane 0 +0.793
     - +0.7 or more
   * - Top hold, fast corner
     - +0.142
     - +0.102
     - +0.102
   * - Sample delay cells beyond the port buffers, top and each lane
     - 744 and 48
     - 407 and 0
     - same layout
   * - Cells, synthesized and placed
     - lane 9,364 and 11,357; top 7,569 and 14,055
     - lane 9,556 and 11,574; top 7,751 and 13,807
     - same layout
   * - Cell area (um2)
     - lane 196,904 (52.99%); top 222,366
     - lane 200,170 (53.86%); top 222,231
     - same layout
   * - Power, workload at the grade's period
     - top 62.03 mW at 7.5 ns (69.8 mW scaled to 6.667 ns), lane 8.94
     - top 71.13 mW, lane 9.98
     - not run

The lane's first layout at 6.667 ns had 0.57 ns of setup and 54.06% of its
core in cells; the area recovery after the global route gave back 1,127 um2
for 0.11 ns, and the 5.5 ns budget of ``scan_in[3:0]`` took the lane's worst
setup to +0.109 ns on those four paths. The top's worst setup figure reads 0 because the paths into the
sample latches borrow; the register and port paths keep +0.383 ns.

Not run: the power at 7.5 ns, and timing of release 2.0 at 6.667 ns in
flat or hierarchical comparison.
