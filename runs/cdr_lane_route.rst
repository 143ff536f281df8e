Lane from placement to GDS
==========================

This run took the placed lane through its clock trees, routing, fill and GDS,
wrote the views that the top reads, and ran the whole sign-off on the result.
It used ``make lane-final lane-views`` on 4 threads and
``signoff run signoff/cdr_lane.toml`` on the layout of commit ``044c51b``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Clock trees
     - ``core_clk``: 1,404 sinks, latency 0.93 to 0.98 ns, skew 49 ps,
       largest slew at a register 101 ps. ``ring_clk``: 241 sinks, latency
       0.58 to 0.60 ns, skew 17 ps. Clusters of at most 8 sinks, gated nets
       included. ``scan_en`` reaches 1,794 pins through 317 buffers with at
       most 8 loads a net.
   * - Repair after the tree (SDC read again)
     - setup +1.23 ns (slow), hold +0.08 ns (fast), +0.28 ns (slow)
   * - Global route
     - overflow 664 tracks after the first routes, 0 after the fourth round;
       no antenna violation
   * - Detailed route
     - 0 violations, 532,371 um of wire on Metal2 to Metal4
   * - Fill and extraction
     - 29,663 instances, 18,158 of them filler cells; 52% utilization;
       setup +1.74 ns (slow), hold +0.06 ns (fast)

The whole flow from synthesis to GDS and views runs in under a minute. The
extracted figures in the last row come from the router's own extraction with
the kit's nominal rules. The sign-off's extraction at maximum and minimum RC
gives +1.18 ns and +0.025 ns.

Sign-off
--------

The first whole run failed three checks. Each was fixed and the run repeated.

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - Cause and fix
   * - electrical
     - 91 ports meet logic with no buffer
     - The placement stage had no port buffers. It now runs
       ``buffer_ports`` on inputs and outputs before repair.
   * - structure
     - ``test_mode`` unread
     - The lane takes its resets already synchronized and has no test mux.
       The port is listed under ``[[allow]]`` with that reason.
   * - gatesim
     - all 24 runs fail from a start of all ones, at the first clock edge::

         [4000] %Error: cdr_deskew_lane.sv:262: Assertion failed in
         cdr_rx_tb.dut.g_deskew[0].u_deskew

     - The deskew checks saw stale fills and pointers before the reset
       synchronizer had passed the power-up reset on. The bench now turns
       the design's assertions off at time zero and on again while both
       resets are still held. The three random starts had passed.

The repeated run ends ``SIGNOFF OPEN``: 26 checks pass, and the mutation bar
(25 of 30 caught, 26 needed) stays open in ``signoff/pending``. Excerpt::

  PASS  slack        30 of 30 items passed
  PASS  clocks       16 of 16 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          9 of 9 items passed
  PASS  ir           2 of 2 items passed
  OPEN  mutants      1 of 2 items passed
  figures: ... setup_slack_ns=1.1816 hold_slack_ns=0.025107 power_mw=10.659
  SIGNOFF OPEN cdr_lane (not signed off): 26 passed; open: mutants

The static drop is 0.039% on VDD and 0.033% on VSS, with the supplies taken
as ideal at the lane's Metal4 pins. The top's drop to those pins adds to it
(``make check-ir-share``).

Both modes repaired
-------------------

Flat timing of the top with four copies of this lane then failed shift-mode
hold at the fast corner by 34 ps, on the lane's ``ring_clk`` to ``core_clk``
register copy (``u_ring.config_hold`` to ``u_ring.u_core_config``). Shift mode
times that crossing as synchronous, the lane had repaired hold in functional
mode only, and the top's trees widen the skew between the two clocks. The
lane now repairs both modes at both corners with a hold margin of 0.15 ns
(commit ``b31a79d``). The whole sign-off of commit ``de64c1d`` then passed::

  PASS  slack        30 of 30 items passed
  PASS  mutants      2 of 2 items passed
  figures: ... power_mw=10.685 period_ns=7.5 setup_slack_ns=1.2694 hold_slack_ns=0.13939
  SIGNOFF PASS cdr_lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit ``044c51b``
     - Commit ``de64c1d``
   * - Setup slack, slow corner (ns)
     - +1.182
     - +1.269
   * - Hold slack, fast corner (ns)
     - +0.025
     - +0.139
   * - Cell area (um2)
     - 194,099
     - 194,970
   * - Utilization without fill
     - 52.23%
     - 52.46%
   * - Flat hold, fast corner, shift mode (ns)
     - -0.034
     - +0.074
