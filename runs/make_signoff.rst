Whole sign-off from a clean clone
=================================

``make signoff`` ran on a fresh clone of commit ``beb7dc2`` with an empty
build folder. It synthesized both levels, took them through the flow to GDS
and the lane's views, ran the sign-off command on the lane and then on the
top, and then the project's own checks. It took 22 minutes 51 seconds on this
machine and ended::

  SIGNOFF PASS cdr_lane: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS cdr_rx: 30 passed; not applicable: lock, frozen, rebuilt, faults
  SCANSHIFT PASS: 5 chains, 3610 bits checked
  SCANSHIFT PASS: 5 chains, 16550 bits checked
  XCHECK PASS: 2000 output checks, no unknown value
  targets: PASS
  ir_share: PASS
  flat: PASS
  LATENCY PASS
  signoff: every level and project check passed

The lock check is not applicable in a clone that stands alone, because it has
no locked copy to compare with; in the project's own checkout it passes. The
bad cases of the scan shift, four-state, outline, drop-share and flat timing
checks were refused as they must be. The rebuilt layouts gave the same
figures as the runs recorded in ``cdr_lane_route.rst`` and
``cdr_rx_route.rst``, and the record check compared them with
``runs/signoff.csv``.
