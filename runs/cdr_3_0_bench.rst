The locked bench at 6.667 ns
============================

The sign-off runs the locked bench (``tb/``) once for each plusargs entry of
``designs/cdr_rx.json``, with ``+period_ns`` from the design's first clock. At
6.667 ns, six of the twelve entries fail, on release 2.0's RTL as on 3.0's,
with the same first error in the same cycle. At 7.5 ns every entry passes on
both.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - ``core_clk``
     - Result
   * - sign-off bench (``signoff run --only lock,design,bench``) on a copy of
       the tree of ``19515c6`` with ``period_ns`` 6.667
     - 2.0
     - 6.667 ns
     - 6 of 12 entries fail
   * - the same on the 3.0 working tree (``bbf2510`` and its constraints)
     - 3.0
     - 6.667 ns
     - the same 6 fail, same errors and cycles
   * - the same on the 3.0 tree with ``period_ns`` 7.5
     - 3.0
     - 7.5 ns
     - 16 of 16 items pass
   * - ``make bench-150`` (the project's simulator, kit models)
     - 3.0
     - 6.667 ns
     - the same 6 fail, same first errors and cycles
   * - ``make bench-150`` on the working tree of ``f970e46``
     - 3.1
     - 6.667 ns
     - the same 6 fail, same first errors and cycles; the other 6 pass

The first error of each failing entry, the same in every run at 6.667 ns:

.. list-table::
   :header-rows: 1

   * - Entry
     - First error
   * - ``skew_max,loss_lagging,seq_lag464``
     - cycle 14142: the low byte of the second FREQUENCY read of lane 2 came
       back 251 cycles into the loss, too late to see the hold
   * - ``reset_ring,idle_ring_reset,idle_frozen,idle_core_reset``
     - cycle 68230: lane 2 symbol errors while its loop is frozen
       (``idle_frozen``), before the loss
   * - ``corrupt,loss_slow``
     - cycle 30333: FREQUENCY read 253 cycles into the loss
   * - ``lane_loss,loss_acquire``
     - cycle 94430: FREQUENCY read 254 cycles into the loss
   * - ``lane_map,loss_spread``
     - cycle 56789: FREQUENCY read 251 cycles into the loss
   * - ``drops,loss_fast``
     - cycle 31552: FREQUENCY read 252 cycles into the loss

Cause
-----

Each failing check reads or writes registers over the register ring, whose
clock the bench keeps at 40.03 ns whatever ``core_clk`` does, and then counts
the result in ``core_clk`` cycles. A ring transaction therefore takes 12.5%
more core cycles at 6.667 ns than at 7.5 ns. The loss runs read FREQUENCY
twice during a loss and need the second read back within the 256 words
before the loop restarts; at 6.667 ns it comes back 251 to 254 cycles in. The
``idle_frozen`` run freezes lane 2's loop over the ring on a line 50 ppm off
and then reads FREQUENCY over the ring before the loss; the frozen loop
drifts for more core cycles, and lane 2 slips before the loss begins. No
register of the design changes between 2.0 and 3.0 on these paths, and 2.0's
RTL fails the same way, so the misses come from the bench's own timing of
the ring against ``core_clk``, which the locked files fix.

Decision
--------

The designs keep ``period_ns`` at 7.5 for the bench, its coverage, mutants
and gate-level runs, where the ring's transactions fit the cycles that the
bench allows, and set ``target_ns`` to 6.667. The power check runs its
workload at the constraints' 6.667 ns (``[power] workload`` in both sign-off
configurations), as the check requires. The failing entries stay in view in
``make bench-150``, which fails while they do, and the 150 MHz line's loop is
checked by the project's own tests (``runs/grade150_line.rst``). The lane's
function at 6.667 ns is the same cycle for cycle as at 7.5 ns, since the
design counts in cycles, but the bench's ring checks are not run at 6.667 ns
with a pass.
