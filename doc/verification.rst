Verification
============

The design is verified against :doc:`spec` and :doc:`interface` at three
levels: the reference model, which fixes the loop gains and the buffer
figures, unit tests of single blocks written with their RTL, and the
top-level testbench, written from the specification alone and run by the
sign-off command on both levels. The lane is tested where it stands, inside
the top.

Testbench runs
--------------

The testbench in ``tb/`` drives ``cdr_rx`` from its own 8b/10b transmitter
and 4x sampler model, reads and writes the registers over the ring, and
checks every valid output symbol against the sent stream. Its runs and what
each checks are listed in ``tb/README.rst``. You run them through the
sign-off command::

  make bench-rx
  make bench-lane

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - What it shows
   * - Reference model
     - ``make model``
     - loop tracking of SSC and offset with zero bit errors at the
       specified jitter, elastic buffer and deskew fill, throughput
   * - Four-state reset check
     - ``make xcheck``, ``make xcheck-bad``
     - no unknown control output or register readback after both resets at
       their minimum length from an unknown state; refuses a design whose
       clock gates stay shut in reset
   * - Unit tests
     - ``tests/unit/*``
     - the 8b/10b decoder over all 1024 codes at both disparities, the loop
       filter's update equations over SSC, the elastic buffer's skip rules,
       the ring registers under resets of either side, deskew and alignment
       with skew, skip differences and a stopped lane
   * - Lane floorplan and scan targets
     - ``make lane-check-floorplan``, ``make lane-check-floorplan-bad``
     - outline, utilization, pin sides and order, layers, chains
   * - Lane views against the RTL
     - ``make lane-check-views-bad``
     - every pin and direction of the abstract and timing views
   * - Equivalence of the placed lane
     - ``make lane-equivalence``
     - the placed netlist against the RTL with scan held off
   * - Latency
     - ``make latency``
     - loop latency of 5 cycles on every lane and pipeline latency without
       residence of 11 to 13 cycles, against bounds of 6 and 16
   * - Deskew fill over 2,000 marker intervals
     - ``make long-fill``
     - every lane's fill at every marker within its lead plus 32 (measured
       at most lead plus 9), ``FILL_OVER`` never set
   * - Power-up from random start states
     - ``make random-start``
     - the reset runs and the workload from eight random start states each
   * - Mutation check
     - ``make mutants-rx mutants-lane``
     - the sign-off command's mutants, caught by the bench runs

Planned checks
--------------

The following need the clock trees and the routed layout, and are part of
the next flow stage. Each is listed in ``signoff/pending`` until it runs.

- Sample and link ports timed against the ``core_clk`` pin with the
  propagated insertion delay at the slow and fast corners, in addition to the
  mean-arrival budgets (design review finding 11).
- Flat timing across both levels on extracted parasitics in both modes,
  which proves the lane's port budgets in all four placements.
- A scan shift simulation through every chain on the final netlists.
