Register copy taken before the ring reset acted
===============================================

The bench's ``reset_both`` run from a random start state (the simulator with
a random two-state start, seed 3) failed: no alignment within 6,000 cycles,
and lane 0's elastic buffer overflowed. Lane 0 had locked at a wrong rate
with a frequency register near -51,000.

Cause
-----

Both resets were held for 8 cycles of their own clocks. The core side left
reset after about 100 ns, while the ring reset reaches the ring side's
registers only about 5 ``ring_clk`` cycles (200 ns) after the pin. In between,
the ring side still held its random start state and raised a copy request.
The core side took that set, with ``FREQ_SHIFT`` at 0, and released the loop::

  146000 CORE rst=1 reqc=1 ack=0 ask=1 land=1 seen=1 done=0 core_f=12
  171000 RING rst=0 req=1 pend=0 ackr=0 askr=1 hold_f=0 ringf=0
  551000 CORE rst=1 reqc=1 ack=0 ask=0 land=1 seen=1 done=1 core_f=0

The correct set arrived 400 ns later, by which time the frequency integrator
had run away.

Fix
---

Two changes, one in the RTL and one in the specification:

- The core sides of the lane ring and the ring root acknowledge a request
  that is already high when they leave reset without taking it. The ring side
  sends a fresh set once the acknowledge has fallen. This covers a core reset
  alone in the middle of a copy.
- When both resets are asserted together, ``core_rst_n`` must stay low until
  ``ring_rst_n`` has been low for its minimum length. No logic on the core
  side can tell a ring side that its reset has not yet reached from one that
  is running, so the order is a rule of use, given in the specification's
  reset table.

.. list-table::
   :header-rows: 1

   * - Case, random start, seeds 1 to 5
     - Before
     - After the RTL change alone
   * - Both resets 8 cycles of their own clocks
     - 4 pass, seed 3 fails
     - 4 pass, seed 3 fails (the ring side raised a new request after the
       core had seen it low)

The bench runs are being changed to follow the new order. Their result is
recorded with the bench in ``tb/README.rst``.

Note on the discard
-------------------

The discard of a request already high at the release never acts. The
request's synchronizer is reset with the core side, so its output is 0 in the
first cycle after the release, ``request_seen_low`` and ``copy_req_seen_low``
are set then, and a request that was high through the reset lands two cycles
after the release. The table above shows the same: the RTL change alone left
seed 3 failing, and the power-up order is what mends the case. The
specification says so from release 3.1 on, and the logic is unchanged.
