Runs
====

Each row is a run that reached a stage. Timing is at the slow corner with 5%
derates and 0.22 ns setup uncertainty, with ideal clocks before the tree.
Figures of the top rest on the lane's views from the placed, unrouted lane
and are estimates. A record of each run that decided something is in the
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

Other records: ``lane_loop_vote.rst`` (the phase error vote and the jitter
tolerance), ``reset_copy_request.rst`` (a register copy taken before the ring
reset had acted).
