Hierarchical against flat timing, and the top's repeaters, in release 2.0
========================================================================

The release run of commit ``ccba085`` (``make_signoff.rst``) passed every
project check but one: ``make hier-flat`` put the lanes' ``sample_in`` and
``scan_in[3:0]`` groups 0.074 ns (setup) and 0.067 ns (hold) apart from flat
timing at the slow corner, in both modes, against its bound of 50 ps. The
fast corner agreed within 0.012 ns. The same run's top held about 4,600
repeaters where release 1.3 had about 2,100. This record gives the cause of
each and the fix.

Runs: the release run's sign-off folders (commit ``ccba085``); for each step
below, the flow, then ``signoff run --only parasitics,slack,clocks,electrical``
at both levels, ``scripts/hier_flat.py`` and ``scripts/flat_timing.py`` on the
working tree; the step of ``d57630f`` also by ``make signoff`` on a clean
clone. STA sessions of the flat netlist (both netlists, the sign-off's SPEFs,
the functional SDC) measured the arrivals.

The hierarchical miss
---------------------

Every one of the 192 sample pins and the four core scan inputs differed by the
same 0.074 ns, and the lane's own part of each path (view arc against the
flat lane) agreed within 2 ps. The difference was in the launch: these paths
start at the top's input ports, whose delays count from the register nearest
the mean ``core_clk`` arrival. Timed with the lanes' views, that mean covers
the top's registers only; flat, it covers the lanes' registers as well, which
are four fifths of all. The two sessions took their reference from registers
75 ps apart (``u_ring_root.u_core_snapshot.g_group[0].stored[4]`` at 1.803 ns
against ``u_lane2/u_filter.phase[3]`` at 1.728 ns).

Mean ``core_clk`` arrival (mean of early and late) on the sign-off's
extraction, flat, commit ``ccba085``:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Slow (ns)
     - Fast (ns)
   * - the lanes'
     - 5,700
     - 1.627
     - 0.753
   * - the top's
     - 1,468
     - 1.721
     - 0.753
   * - of these, the deskew units'
     - 500
     - 1.803
     - 0.763
   * - the alignment control's
     - 597
     - 1.689
     - 0.749
   * - the ring root's
     - 191
     - 1.678
     - 0.751
   * - the lane order's
     - 164
     - 1.636
     - 0.738
   * - all
     - 7,168
     - 1.646
     - 0.753

The tree builder had balanced the top against the lanes at the fast corner.
The top's branches carry small delay buffers and long wires (for example
``g_deskew[3].u_deskew.fill[3]``: 12 levels with ``inv_2``, ``buf_1`` and
``buf_2`` stages, 2.7 times slower at the slow corner than at the fast one,
against about 2.1 for ``buf_16``), while each lane's tree is compact, so the
top's registers came 94 ps after the lanes' at the slow corner. The miss had
appeared after the lanes' budgets were raised, which moved the top's tree.

Fix and the steps to it
~~~~~~~~~~~~~~~~~~~~~~~

Each lane's clock pins have leaves of their own. ``flow/cdr_rx/lane_clock.tcl``
moves a lane's registers by sizing the leaf of its pin, and the top's
registers by sizing the heads of the top's own branches (buffers that a net
on a lane's way to the clock port drives, and whose cone holds no lane). The
measure at each corner is the top's mean register arrival less the lane's
(pin arrival plus the view's mean insertion at the pin's transition); each
choice takes the least of the worst over the two corners.

.. list-table::
   :header-rows: 1

   * - Step
     - Worst hierarchical less flat (ns)
     - Flat hold, shift mode, fast corner (ns)
     - Result
   * - Release run, commit ``ccba085``
     - -0.074 (``sample_in``, slow)
     - +0.051
     - the 50 ps bound missed
   * - ``core_clk`` leaves sized at the tree (first trial)
     - -0.032 (``sample_in``, slow)
     - -0.010
     - a crossing inside lane 3 failed hold, below
   * - Leaves and a buffer after them, each lane's ``ring_clk`` pin made to
       follow its ``core_clk`` pin
     - +0.053 (``scan_in[4]``, fast)
     - +0.025
     - the ring clock's own balance then missed the bound
   * - ``core_clk`` alone, with buffers, and the lane's shift constraints
       holding ``ring_clk`` to ``core_clk`` with 0.15 ns (commit ``d57630f``)
     - +0.029 (``scan_in[4]``, fast)
     - +0.055
     - ``make signoff`` on a clean clone passed every project check, both
       sign-offs OPEN on their listed rows; reviewed, below
   * - The lane's allowance raised to 0.45 ns: the tree builder then kept to
       buffers alone (19% more latency, ``tools/README.rst``), the lane pins
       came at 1.19 ns in place of 0.60 ns (slow)
     - not run
     - 
     - the samples' hold chains took 5.793 ns of the lane's 5.7 ns budget;
       the tree's cells are named since
   * - A second balance on the global routes
     - not run
     - 
     - the extracted wires put the top's registers 160 ps earlier than the
       estimate and lane 3 90 ps late at the slow corner
   * - Buffers put in at the tree, balance again in the ECO stage on the
       extracted wires
     - +0.053 (``scan_in[4]``, fast)
     - +0.135
     - a buffer put in on estimated wires came out 100 ps late on extracted
       ones, which the ECO stage cannot take back; the lanes' ``ring_clk``
       mean stayed 46 ps late at the fast corner
   * - Sizes alone, at the tree and in the ECO stage, the top's branch heads
       too (commit ``7cf6fc0``)
     - -0.028 (``scan_in[3:0]``, slow), +0.031 (``scan_in[4]``, fast)
     - +0.142
     - passes; flat timing passes with every lane budget met; sign-off
       timing alone: setup +0.665 ns, hold +0.142 ns

A review of the change at ``d57630f`` (``doc/design_review.rst``, rows 55 to
69) found that the lane's first allowance of 0.12 ns was short of what the
top takes, that the fast view was read at the slow corner's transition, that
the balance drifted after routing with nothing to check it, that each lane
was fitted against a mean that its own sizing moved, and that the view
reader could take another arc's table without an error. The steps after it
answer those findings.

In shift mode both clock ports carry the tester's clock, and the lane times
its crossings between them. The path that failed in the first trial ran from
``u_lane3/u_ring.config_hold[11]`` (``ring_clk``) to
``u_lane3/u_ring.u_core_config.g_group[1].stored[11]`` (``core_clk``): moving
the lane's ``core_clk`` pin later took its hold from +0.051 to -0.010 ns. The
lane's shift constraints now hold that direction with 0.50 ns of uncertainty
in place of 0.05, which allows the top 0.45 ns of lag, and the top's flow
stops past that lag at the tree, in the ECO stage and on the final wires. The
lane's flow then adds 144 hold cells, against 87, and its placed area goes
from 195,988 to 196,904 um2.

On commit ``7cf6fc0``, in the flow's own extraction of the final wires, the
lanes' mean differs from the top's by +0.002 ns (slow) and -0.009 ns (fast)
on ``core_clk`` and +0.034 and -0.020 ns on ``ring_clk``, after the ECO stage
sized ``clkbuf_3_1_0_ring_clk``, the head of the top's ring registers, from
``buf_8`` to ``buf_4``. The lags of ``core_clk`` behind ``ring_clk`` at the
lanes' pins are at most 0.20 ns (slow) and 0.10 ns (fast). Five data pins
that the ECO's repair had left near 0.95 ns read 1.008 to 1.016 ns on the
sign-off's slow extraction, so the ECO stage repairs transitions with a tenth
in hand.

The top's repeaters
-------------------

The top's final netlist of ``ccba085`` held 3,755 ``buf_1`` and 900
``buf_2`` cells named ``rebuffer``. None came from a repair that the flow
logs as inserted: the placer's timing-driven passes put them in. Its log
gives 20,699 um2 of repairs at an overflow of 0.28, before the cells had
spread, and 4,124 um2 more at 0.18; the incremental placement of
``place_detail.tcl`` added another 21,477 and 3,478 um2 (the log lines are in
``tools/README.rst``). The repairs after detailed placement found 116 nets to
mend.

Both placements now keep none of the placer's repairs
(``-keep_resize_below_overflow 0``, commit ``d57630f``). The slews, loads and
fanouts that remain are mended after detailed placement and after the tree,
as before.

.. list-table::
   :header-rows: 1

   * - Top
     - Standard cells
     - Their area (um2)
     - ``rebuffer`` cells
     - Hold cells
     - Flow setup, slow (ns)
   * - ``ccba085``
     - 16,841
     - 244,864
     - 4,860
     - 1,496
     - +1.062
   * - ``d57630f``
     - 13,831
     - 222,663
     - 96
     - 1,542
     - +0.889

The lane was tried the same way and kept its setting: without the placer's
repairs its placed area rose from 195,988 to 196,906 um2, since the repairs
after placement put back more (509 fanout and 333 slew buffers).

Power and the sign-off figures of both levels come from the release runs
(``make_signoff.rst``).
