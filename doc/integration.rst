Integration notes
=================

The block is delivered as the top ``cdr_rx`` with four placements of the
hardened lane partition ``cdr_lane`` and eight two-port SRAMs. You connect it
to the front end on the west three quarters of the south edge and to the link
layer at the east end of the same edge.

Connections
-----------

- Connect ``sample_l0`` to ``sample_l3`` bit for bit in the front end's pin
  order. Bit 0 is the oldest sample of the cycle and lies at the west end of
  each bus.
- ``core_clk`` is the front end's divided sampling clock. The samples must be
  launched from the same clock, see the port timing in :doc:`interface`.
- ``link_sym``, ``link_valid`` and ``link_err`` leave registers at the pins.
  The link layer must accept any valid pattern, because holds at markers and
  the data-paced read leave gaps.
- The register ring enters and leaves on the north edge. Chain other ring
  nodes outside the block as needed, since a packet for a node number the
  block does not own comes back unchanged.
- Tie ``scan_en`` and ``test_mode`` to 0 in functional use.

Bring-up
--------

After both resets, the block aligns by itself: ``ALIGN_CONTROL.enable`` is 1
from reset and the lane map is the identity. Read ``ALIGN_STATUS`` to see the
state, and ``SKEW_L0`` to ``SKEW_L3`` for the fill of each lane at the last
marker, which is the lane's lead in symbols plus a few symbols of pipeline.
Sticky status bits are cleared by writing 1.

Resets
------

The resets are asynchronous at the pins and synchronized inside. Hold each
low for at least 8 cycles of its own clock. The minimum lengths and what each
reset clears are given in :doc:`spec`.

Hand-off views
--------------

``make handoff`` builds both levels and collects their views in
``build/handoff``:

.. list-table::
   :header-rows: 1

   * - Level
     - Files
   * - ``cdr_lane``
     - ``cdr_lane.lef`` (abstract, Metal1 to Metal4 closed), ``cdr_lane_slow.lib``,
       ``cdr_lane_typ.lib`` and ``cdr_lane_fast.lib`` (each written with one
       corner loaded, with the clock insertion delay), ``cdr_lane.gds``,
       ``cdr_lane.v``, ``cdr_lane.spef``, ``cdr_lane_func.sdc``,
       ``cdr_lane_shift.sdc``
   * - ``cdr_rx``
     - ``cdr_rx.gds`` (flat, with the four lanes' and eight SRAMs' layouts),
       ``cdr_rx.v`` (lanes and SRAMs as instances), ``cdr_rx.spef``,
       ``cdr_rx_func.sdc``, ``cdr_rx_shift.sdc``

The SPEF files come from the router's extraction with the kit's nominal rules,
so one file serves both corners. The SDC files source the sign-off command's
``sdc.tcl``, which sets the port budgets from the mean clock arrival once the
clock tree is built.
