Runs
====

Each row is a run that reached a stage. Timing is at the slow corner with 5%
derates and 0.22 ns setup uncertainty, with ideal clocks before the tree and
propagated clocks after it; hold is at the fast corner. Figures of the top
before commit ``b33f936`` rest on the lane's views from the placed, unrouted
lane and are estimates. Overflow is the global route's, against the adjusted
capacity, before detailed routing. A record of each run that decided something is in the
file named in the last column.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow (tracks)
     - DRC
     - Cell area (um2), die (um)
     - Record
   * - ``cdr_lane``, ``EB_DEPTH`` 48
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 139,423
     - ``lane_synth_eb_depth.rst``
   * - ``cdr_lane``, ``EB_DEPTH`` 64
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 157,889
     - ``lane_synth_eb_depth.rst``
   * - ``cdr_lane``, ``EB_DEPTH`` 48
     - detailed placement
     - +1.245
     - 0
     - +0.195
     - 
     - 
     - 165,820, 462.24 x 733.32
     - 
   * - ``cdr_lane``, ``EB_DEPTH`` 64, commit ``7c3cc45``
     - detailed placement
     - +1.158
     - 0
     - +0.194
     - 
     - 
     - 187,125, 491.52 x 778.68
     - 
   * - ``cdr_rx``, first abstract, timing-driven placement
     - detailed placement
     - -0.78
     - -11.59
     - 
     - 251
     - 
     - 
     - ``cdr_rx_groute_trial.rst``
   * - ``cdr_rx``, reset, scan and tie nets held, commit ``7c3cc45``
     - global route
     - +0.77 (placed +0.10)
     - 0
     - -0.31
     - 22
     - 
     - 203,665, 3012.00 x 1204.80
     - ``cdr_rx_groute_trial.rst``
   * - ``cdr_lane``, functional mode repaired, commit ``044c51b``
     - GDS, whole sign-off OPEN (mutants)
     - +1.182 (sign-off)
     - 0
     - +0.025 (fast, sign-off)
     - 0
     - 0
     - 194,099, 491.52 x 778.68
     - ``cdr_lane_route.rst``
   * - ``cdr_lane``, both modes repaired, commit ``de64c1d``
     - GDS, whole sign-off PASS
     - +1.269 (sign-off)
     - 0
     - +0.139 (fast, sign-off)
     - 0
     - 0
     - 194,970, 491.52 x 778.68
     - ``cdr_lane_route.rst``
   * - ``cdr_rx``, lanes chained in the RTL, commit ``85db89d``
     - GDS, whole sign-off FAIL (levels, as the lane's run was older than the
       RTL), mutants open
     - +1.463 (sign-off)
     - 0
     - +0.093 (fast, sign-off)
     - 6
     - 0
     - 190,097, 3012.00 x 1204.80
     - ``cdr_rx_route.rst``
   * - ``cdr_rx``, on the lane of ``de64c1d``, commit ``de64c1d``
     - GDS, whole sign-off PASS at both levels
     - +1.418 (sign-off)
     - 0
     - +0.086 (fast, sign-off)
     - 30
     - 0
     - 190,070, 3012.00 x 1204.80
     - ``cdr_rx_route.rst``
   * - ``cdr_rx``, sample hold delay from the pin mode, commit ``f0b928e``
     - GDS, whole sign-off PASS at both levels
     - +0.530 (sign-off)
     - 0
     - +0.083 (fast, sign-off)
     - 8
     - 0
     - 200,540, 3012.00 x 1204.80
     - ``cdr_rx_route.rst``
   * - ``cdr_rx``, strips without via stacks and 80 um high, ECO stage,
       commit ``a90c5a4``
     - GDS, whole sign-off FAIL (record only, figures moved)
     - +1.046 (sign-off)
     - 0
     - +0.145 (fast, sign-off)
     - 0
     - 0
     - 202,700, 3012.00 x 1204.80
     - ``cdr_rx_overflow.rst``, ``cdr_rx_eco.rst``
   * - ``cdr_lane``, budgets raised to the measured shares, core frozen,
       commit ``058c30b``
     - GDS, whole sign-off PASS
     - +0.422 (sign-off)
     - 0
     - +0.144 (fast, sign-off)
     - 0
     - 0
     - 194,828, 491.52 x 778.68
     - ``flat_timing.rst``
   * - ``cdr_rx``, lane views with their derates, lane cells at 1.0, commit
       ``058c30b``
     - GDS, whole sign-off PASS at both levels
     - +0.955 (sign-off)
     - 0
     - +0.139 (fast, sign-off)
     - 0
     - 0
     - 202,534, 3012.00 x 1204.80
     - ``hier_flat.rst``, ``make_signoff.rst``
   * - ``cdr_lane``, release 1.1 functional ECO on the 1.0 database,
       commit ``f3ca6d2`` patches
     - GDS, whole sign-off
     - +0.335 (sign-off)
     - 0
     - +0.144 (fast, sign-off)
     - 0
     - 0
     - 198,435, 491.52 x 778.68
     - ``cdr_lane_eco.rst``
   * - ``cdr_rx``, release 1.1 functional ECO on the 1.0 database, with the
       ECO lane's corner views
     - GDS, whole sign-off
     - +0.395 (sign-off)
     - 0
     - +0.139 (fast, sign-off)
     - 0
     - 0
     - 219,630, 3012.00 x 1204.80
     - ``cdr_rx_eco_functional.rst``
   * - ``cdr_lane``, release 1.2 metal-only ECO on the 1.1 database, commit
       ``4969589``
     - GDS, whole sign-off
     - +0.335 (sign-off)
     - 0
     - +0.143 (fast, sign-off)
     - 0
     - 0
     - 198,435, 491.52 x 778.68
     - ``cdr_lane_mo.rst``
   * - ``cdr_rx``, release 1.1 layout with the 1.2 lane's corner views,
       commit ``4969589``
     - GDS, whole sign-off
     - +0.395 (sign-off)
     - 0
     - +0.139 (fast, sign-off)
     - 0
     - 0
     - 219,633, 3012.00 x 1204.80
     - ``make_signoff.rst``
   * - ``cdr_rx``, release 1.3 ECO, repair to 0.3 ns as in 1.1
     - GDS, sign-off timing
     - +0.244 (sign-off)
     - 0
     - +0.139 (fast, sign-off)
     - 0
     - 0
     - 
     - ``cdr_rx_seq.rst``
   * - ``cdr_rx``, release 1.3 ECO, spares taken within 150 um
     - GDS, sign-off timing
     - +0.357 (sign-off)
     - 0
     - +0.139 (fast, sign-off)
     - 0
     - 0
     - 
     - ``cdr_rx_seq.rst``
   * - ``cdr_rx``, release 1.3 ECO on the 1.2 top, commit ``49b5dad``
     - GDS, whole sign-off
     - +0.728 (sign-off)
     - 0
     - +0.139 (fast, sign-off)
     - 0
     - 0
     - 222,430, 3012.00 x 1204.80
     - ``cdr_rx_seq.rst``
   * - ``cdr_lane``, release 2.0 trial: clock gates inferred, 1.0 ns
       transition bound, commit ``d6f9be0``
     - GDS, whole sign-off
     - +0.414 (sign-off)
     - 0
     - +0.133 (fast, sign-off)
     - 0
     - 0
     - 195,574, 491.52 x 778.68
     - ``cdr_2_0_power.rst``
   * - ``cdr_rx``, release 2.0 trial, Metal3 reserve 0.2, commit ``cc1c645``
       with spare groups
     - global route
     - 
     - 
     - 
     - 2
     - 
     - 
     - ``cdr_rx_2_0_route.rst``
   * - ``cdr_lane``, release 2.0, commit ``159129b``
     - GDS, whole sign-off
     - +0.405 (sign-off)
     - 0
     - +0.119 (fast, sign-off)
     - 0
     - 0
     - 195,988, 491.52 x 778.68
     - ``cdr_2_0_power.rst``
   * - ``cdr_rx``, release 2.0, commit ``159129b``
     - GDS, whole sign-off
     - +0.971 (sign-off)
     - 0
     - +0.140 (fast, sign-off)
     - 0
     - 0
     - 227,540, 2964.00 x 1185.60
     - ``cdr_2_0_power.rst``, ``cdr_rx_2_0_route.rst``
   * - ``cdr_lane``, release 2.0, commit ``bb346f4``
     - GDS, whole sign-off
     - +0.437 (sign-off)
     - 0
     - +0.136 (fast, sign-off)
     - 0
     - 0
     - 196,030, 491.52 x 778.68
     - ``cdr_2_0_power.rst``
   * - ``cdr_rx``, release 2.0, commit ``bb346f4``
     - GDS, whole sign-off
     - +0.652 (sign-off)
     - 0
     - +0.141 (fast, sign-off)
     - 0
     - 0
     - 227,890, 2964.00 x 1185.60
     - ``cdr_2_0_power.rst``
   * - ``cdr_lane``, release 2.0, commit ``ccba085``
     - GDS, whole sign-off
     - +0.391 (sign-off)
     - 0
     - +0.144 (fast, sign-off)
     - 0
     - 0
     - 195,988, 491.52 x 778.68
     - ``make_signoff.rst``
   * - ``cdr_rx``, release 2.0, commit ``ccba085``
     - GDS, whole sign-off
     - +0.906 (sign-off)
     - 0
     - +0.147 (fast, sign-off)
     - 0
     - 0
     - 244,919, 2964.00 x 1185.60
     - ``make_signoff.rst``, ``cdr_rx_2_0_hier.rst``
   * - ``cdr_lane``, release 2.0, commit ``7cf6fc0``
     - GDS, whole sign-off
     - +0.390 (sign-off)
     - 0
     - +0.143 (fast, sign-off)
     - 0
     - 0
     - 196,904, 491.52 x 778.68
     - ``make_signoff.rst``
   * - ``cdr_rx``, release 2.0, commit ``7cf6fc0``
     - GDS, whole sign-off
     - +0.665 (sign-off)
     - 0
     - +0.142 (fast, sign-off)
     - 0
     - 0
     - 222,366, 2964.00 x 1185.60
     - ``make_signoff.rst``, ``cdr_rx_2_0_hier.rst``

   * - ``cdr_lane``, release 3.0, commit ``da54426``
     - GDS, whole release run
     - +0.109 (sign-off, 6.667 ns)
     - 0
     - +0.135 (fast, sign-off)
     - 0
     - 0
     - 200,170, 491.52 x 778.68
     - ``make_signoff.rst``, ``cdr_3_0_timing.rst``
   * - ``cdr_rx``, release 3.0, commit ``da54426``
     - GDS, whole release run
     - 0 at the borrowing latches, +0.383 on register paths (sign-off,
       6.667 ns)
     - 0
     - +0.102 (fast, sign-off)
     - 0
     - 0
     - 222,231, 2964.00 x 1185.60
     - ``make_signoff.rst``, ``cdr_3_0_samples.rst``
   * - ``cdr_lane``, release 3.1, commit ``f970e46``
     - GDS, whole release run
     - +0.064 (sign-off, 6.667 ns)
     - 0
     - +0.140 (fast, sign-off)
     - 0
     - 0
     - 197,004, 491.52 x 778.68
     - ``make_signoff.rst``, ``cdr_3_1_rtl.rst``
   * - ``cdr_rx``, release 3.1, commit ``f970e46``
     - GDS, whole release run
     - 0 at the borrowing latches, +0.616 on register paths (sign-off,
       6.667 ns)
     - 0
     - +0.125 (fast, sign-off)
     - 0
     - 0
     - 223,904, 2964.00 x 1185.60
     - ``make_signoff.rst``, ``cdr_3_1_rtl.rst``
   * - ``cdr_rx``, release 3.1 relaid with the built sample branch, commit
       ``10acf1f``
     - GDS, whole release run
     - 0 at the borrowing latches, +0.257 on register paths (sign-off,
       6.667 ns)
     - 0
     - +0.116 (fast, sign-off)
     - 0
     - 0
     - 222,473, 2964.00 x 1185.60
     - ``make_signoff.rst``, ``cdr_3_1_samples.rst``

Other records: ``rtl_freeze.rst`` (the freeze, its RTL change and the
outlines), ``bus_plan.rst`` (the measured buses), ``lane_loop_vote.rst`` (the
phase error vote and the jitter tolerance), ``reset_copy_request.rst`` (a
register copy taken before the ring reset had acted), ``mutants.rst`` (the
mutation check and its survivors), ``make_signoff.rst`` (the whole sign-off
from a clean clone), ``latency.rst`` (both latencies over three SSC periods),
``acquisition.rst`` (the acquisition bound), ``flat_timing.rst`` and
``hier_flat.rst`` (the lane's budgets in its placements, hierarchical against
flat timing), ``cdr_rx_overflow.rst`` and ``cdr_rx_eco.rst``. Release 2.0:
``merge_2_0.rst`` (the merge and its proof), ``cdr_2_0_area.rst`` (the
outlines), ``cdr_2_0_power.rst`` (the power), ``cdr_rx_2_0_route.rst``
(the top's global route), ``cdr_rx_2_0_hier.rst`` (the hierarchical
comparison's miss at ``ccba085``, the lane clock balance and the top's
placement repairs) and ``antenna_strict.rst`` (the stricter antenna deck on
both levels). Release 3.0: ``cdr_3_0_timing.rst`` (release 2.0 at 6.667 ns
and the fixes), ``cdr_3_0_samples.rst`` (the sample capture and its delay
cells), ``cdr_3_0_bench.rst`` (the locked bench at 6.667 ns) and
``grade150_line.rst`` (the loop at the 150 MHz line). Release 3.1:
``cdr_3_1_rtl.rst`` (the three RTL faults, their tests and the lane's
budgets), ``acquisition_3_1.rst`` (the acquisition bounds at the accepted
jitter) and ``cdr_3_1_samples.rst`` (the sample latches' branch and delay
cells of the relaid top).
