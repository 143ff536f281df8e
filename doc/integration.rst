Integration notes
=================

The block is delivered as the top ``cdr_rx``, a hard macro of 3012.00 x
1204.80 um with four placements of the hardened lane partition ``cdr_lane``
and eight two-port SRAMs. You connect it to the front end on the west three
quarters of the south edge and to the link layer at the east end of the same
edge. The register ring, the resets, ``ring_clk`` and the test pins enter on
the north edge above the east part.

Release 1.1 is delivered as the ECO layout of both levels
(``build/cdr_lane_eco``, ``build/cdr_rx_eco``), which ``make signoff`` builds
on the routed layouts of release 1.0. The ECO keeps the outline, every pin,
every 1.0 cell's place and the clock trees, so the pin table, the supplies
and the layers below hold for both releases. The pin and bus tables are
generated from the top's ECO layout (``build/cdr_rx_eco/final.def``, md5
``982fbed68286ca8a3fb978487f6a45b4``). Figures that name commit ``058c30b``
come from release 1.0's layout, on which they were measured. The ECO changes
the logic of the loop filter's integrators and the alignment control's entry
only, but its incremental route can have moved wires elsewhere, so those
figures were not measured again on 1.1. The flat timing of 1.1 (``make
flat-timing``) holds every lane budget in all four placements.

Pins
----

.. include:: generated/pins.rst

Every signal pin is a Metal2 rectangle of 0.20 x 1.00 um at the die edge on
the 0.48 um track grid. Reach each one on Metal2 from outside the block,
because the layers above it are closed over the block (see Supplies and top
layers).

Front end
~~~~~~~~~

Connect ``sample_l0`` to ``sample_l3`` bit for bit in the front end's pin
order. Lane 0 is the westmost bus and lane 3 the eastmost. Within each bus
bit 0 is the oldest sample of the cycle and lies at the west end, and every
bit stands directly below the ``sample_in`` pin of the same bit on its lane.
The block never permutes these pins, so the front end must deliver them in
this order.

While a lane's line is idle (electrical idle or an unplugged cable), the
front end must squelch that lane and hold its samples at one level. The loop
holds its frequency in words without transitions and restarts from the
centre of the accepted rates after 256 of them (:doc:`spec`). Noise or
glitches on an idle lane look like transitions, so they move the loop and can
keep the lane from reacquiring when the line returns.

Link layer
~~~~~~~~~~

The link pins run west to east at a pitch of 4.80 um from x = 2553.60 um:
``link_sym[0]`` to ``link_sym[71]``, then ``link_valid[0]`` to
``link_valid[7]``, then ``link_err[0]`` to ``link_err[3]``. Output lane ``i``
carries slot ``j`` on ``link_sym[9*(2*i+j) +: 9]`` with K in the top bit, valid
when ``link_valid[2*i+j]`` is 1, and ``link_err[i]`` marks a code or disparity
error in a valid symbol of that lane (:doc:`interface`). Every link output
leaves a register at the pins. The link layer must accept any valid pattern,
because holds at markers and the data-paced read leave gaps.

Other pins
~~~~~~~~~~

- The register ring enters and leaves on the north edge. You can chain other
  ring nodes outside the block, since a packet for a node number that the
  block does not own comes back unchanged.
- Tie ``scan_en`` and ``test_mode`` to 0 in functional use.

Supplies and top layers
-----------------------

``VDD`` and ``VSS`` are pins on TopMetal2 only. Each is a set of 16 horizontal
stripes of 2.20 um that run across the whole width of the block and reach its
west and east edges, at a pitch of 75.60 um for each net (the supply rows of
the pin table). A VDD and a VSS stripe therefore alternate every 37.80 um.
Connect your grid to these stripes on TopMetal2, at either edge or with straps
laid over them. The routed layout also carries short TopMetal1 pieces of the
same nets where the block's TopMetal1 stripes meet the north and south edges.
The abstract leaves them out, so do not connect to them.

The layers of the block carry the following:

.. list-table::
   :header-rows: 1

   * - Layer
     - In the block
     - In the abstract ``cdr_rx.lef``
   * - Metal1 to Metal5
     - the cells' rails and pins, the lanes and SRAMs, signal routing on
       Metal2 to Metal5, and Metal5 straps over the lanes and SRAMs
     - closed over the whole block
   * - TopMetal1
     - vertical VDD and VSS stripes of 2.20 um, 84 segments
       (``make handoff-views``)
     - each stripe as an obstruction
   * - TopMetal2
     - the horizontal VDD and VSS stripes, which are the supply pins
     - the supply pins

You must not route over the block on Metal1 to Metal5. The abstract leaves
TopMetal1 between the stripes and TopMetal2 between the supply stripes open,
and you can route there if your own grid leaves room, keeping the kit's
spacing to the block's shapes. The block sets no halo of its own, so keep the
Metal2 approach to each signal pin free.

The router writes the abstract with obstructions only where each layer holds
shapes, and with the TopMetal1 pieces in the supply pins. ``make handoff``
rewrites it with Metal1 to Metal5 closed whole, the TopMetal1 stripes as
obstructions and the supply pins on TopMetal2 alone, and then checks the result
(see Hand-off views).

Clocks
------

``core_clk`` is the front end's divided sampling clock, 7.5 ns, and enters on
the south edge at x = 2275.68 um. ``ring_clk`` is the register ring's clock,
40 ns, asynchronous to ``core_clk``, and enters on the north edge. In scan
shift both clock pins carry the tester's 25 MHz shift clock.

Both clocks have their trees inside the block, so each register sees its clock
later than the pin. The timing models give that insertion delay on the clock
pins as their minimum and maximum clock tree paths, and your timer adds it
when it times the block with them. The table gives these paths for an ideal
edge at the pin. A slower edge adds to them, for example 0.08 ns at the slow
corner for an edge of 0.17 ns.

.. list-table:: Insertion delay in the timing models written from each
   corner's extraction (``make handoff-corner-views`` on the release layouts,
   working tree on top of commit ``f653549``)
   :header-rows: 1

   * - Corner
     - ``core_clk`` (ns)
     - ``ring_clk`` (ns)
   * - slow, 1.08 V, 125 C
     - 1.32 to 1.58
     - 1.05 to 1.22
   * - typ, 1.20 V, 25 C
     - 0.86 to 1.04
     - 0.70 to 0.80
   * - fast, 1.32 V, -40 C
     - 0.61 to 0.74
     - 0.50 to 0.57

Models written by ``make handoff`` rest on the router's nominal extraction and
give 0.04 to 0.14 ns less (1.21 to 1.47 ns and 0.96 to 1.07 ns at the slow
corner), because that extraction has under a third of the sign-off's wire
resistance, its via resistance being a tenth of the kit's.

The models are written without the top's own 5% derates, so that your own
derates apply to the top's part of each path once. The parts inside the lanes
come from the lanes' timing views and carry the lanes' 5% derates. At the slow corner the least delay leads to the
top's link output registers and the greatest to the SRAMs' clock pins. Flat
timing across both levels with the sign-off's extraction (``make
flat-timing`` on commit ``058c30b``) gives a mean insertion delay from the
``core_clk`` pin to every register, the lanes' included, of 1.522 ns at the
slow corner and 0.699 ns at the fast one.

Launching the samples
~~~~~~~~~~~~~~~~~~~~~

Launch the samples from the ``core_clk`` edge as it arrives at the block's
pin. The block has allowed for its insertion delay. Timed from the pin, with
the samples' input delay of 2.7 ns counted from that edge, the sample inputs
meet setup by 2.94 ns at the slow corner and hold by 0.19 ns at the fast
corner with no hold time asked of the front end (``make flat-timing`` on commit
``058c30b``, :doc:`interface`). The block adds hold delay on each sample input
in the south band to get there.

If your front end launches from a clock that reaches it later than the block's
``core_clk`` pin, the samples arrive later by the same amount, and you must
budget that lateness against the 2.94 ns of setup. If it launches from an
earlier clock, the samples change earlier by that amount, and more than
0.19 ns less the front end's own clock-to-output delay breaks hold at the fast
corner.

The link outputs leave their registers one insertion delay after the edge at
the pin. Timed from the pin against the output budget of 3.4 ns, they meet
setup by 1.29 ns at the slow corner. A link layer whose capturing clock runs
earlier than the block's pin must budget the difference against that margin.
From the pin, their hold is 0.83 ns at the fast corner with no hold time asked
of the link layer, which covers its own hold time and a later capturing clock
up to that sum (``make flat-timing`` on commit ``058c30b``).

Register ring
~~~~~~~~~~~~~

The ring ports have a budget of 20 ns on each side of the block on
``ring_clk``, half of its period (:doc:`interface`). Declare ``core_clk`` and
``ring_clk`` asynchronous in your constraints. Every crossing between them
lies inside the block, where each is a two-flop synchronizer or a handshake
whose data are held until the far side has taken them.

Resets
------

The resets are asynchronous at the pins and synchronized inside, each in its
own clock domain. Either can be asserted alone at any time. At power-up, when
you assert both together, keep ``core_rst_n`` low until ``ring_rst_n`` has
been low for its own minimum length. The lengths below are those of the
specification (:doc:`spec`, Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - First use after the rising edge
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles alone, 8 ``ring_clk`` cycles (320 ns) together
       with ``ring_rst_n``
     - samples are used from the 8th ``core_clk`` cycle
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles (320 ns)
     - a packet whose first word is presented in the 8th ``ring_clk`` cycle
       or later

The lengths count clock cycles, so both clocks must run while the resets are
low.

Bring-up
--------

After both resets, the block aligns by itself. ``ALIGN_CONTROL.enable`` is 1
from reset and the lane map is the identity. Read ``ALIGN_STATUS`` to see the
state, and ``SKEW_L0`` to ``SKEW_L3`` for the fill of each lane at the last
marker, which is the lane's lead in symbols plus a few symbols of pipeline.
Sticky status bits are cleared by writing 1.

Hand-off views
--------------

``make handoff`` collects the hand-off set in ``build/handoff``. It never
builds a layout or reruns a sign-off or project check. It stops with a list
of what is missing when a file is absent, and stops as well when a file
belongs to another layout than the one handed off. The layouts, the top's GDS
and the lane's views must be the files that the sign-off reports name, the
flat timing must be newer than both sign-off runs, and the bus plan report
must name the md5 of the top's DEF. Run ``make signoff`` first, which also
runs the flat timing and the bus plan. The target then writes the top's
abstract, timing models and flat GDS, and ends with a list of the files and
their sizes.

.. list-table::
   :header-rows: 1

   * - Folder
     - Files
   * - ``cdr_lane``
     - ``cdr_lane.v`` (routed netlist), ``cdr_lane.spef``, ``cdr_lane.lef``
       (abstract, Metal1 to Metal4 closed), ``cdr_lane_slow.lib``,
       ``cdr_lane_typ.lib``, ``cdr_lane_fast.lib``, ``cdr_lane.gds``,
       ``cdr_lane_func.sdc``, ``cdr_lane_shift.sdc``, and the port budgets
       ``cdr_lane_MODE_CORNER.budgets.sdc`` for both modes at the slow, typ and
       fast corners
   * - ``cdr_rx``
     - ``cdr_rx.v`` (routed netlist, lanes and SRAMs as instances),
       ``cdr_rx.spef``, ``cdr_rx.gds`` (hierarchical, with the lanes and SRAMs
       as cell references), ``cdr_rx_flat.gds`` (every level flattened into
       the top cell), ``cdr_rx.lef`` (abstract), ``cdr_rx_slow.lib``,
       ``cdr_rx_typ.lib`` and ``cdr_rx_fast.lib`` (timing models),
       ``cdr_rx_func.sdc``, ``cdr_rx_shift.sdc``, and the port budgets
       ``cdr_rx_MODE_CORNER.budgets.sdc``
   * - ``reports``
     - the flat timing of both modes at both corners, setup and hold, from the
       mean clock arrival and from the clock pins (``flat/``), and the bus plan
       measurement (``bus_plan.rpt``)

``manifest`` lists the commit, the md5 of both levels' DEF files and the md5
of every file in the set.

The SDC files of each mode source the sign-off command's ``sdc.tcl``, which
sets the port budgets from the mean clock arrival once the clock tree is built.
The budget files hold what the sign-off read after that, written back by the
timer with every budget resolved, so you can read them without that command.
They exist only after a sign-off run of the level.

Each timing model is written in a session of its own with one corner loaded,
from the routed top and its extracted wires, with propagated clocks and the
functional constraints less their driving cell and derates. The lane's views
are written the same way (:doc:`floorplan`). ``make handoff`` then reads the
abstract and the three models back against the routed layout and stops unless
every signal pin is present with its direction and shape, both supply pins lie
on TopMetal2 alone, Metal1 to Metal5 are closed over the whole block, every
TopMetal1 stripe is an obstruction, and each model holds every port and the
insertion delay of both clocks.
``make handoff-bad`` shows that the target refuses a missing flat timing
folder, a sign-off report of another layout, the router's own abstract and an
abstract without ``core_rst_n``.

The pin table above is written by ``make pin-table`` from the routed DEF and
the functional constraints, and ``make pin-table-bad`` shows that the script
refuses a DEF with a pin it cannot read and a bus out of order.

What was not run
----------------

- The timing models of release 1.1 (``make handoff``) are written from each
  corner's own extraction, as the sign-off extracts it, and the lanes' views
  in them carry the lanes' derates in every arc (``runs/hier_flat.rst``). The
  SPEF files of the set are still the router's nominal extraction, which has
  under a third of the sign-off's wire resistance. Extract the block yourself
  if your flow needs corner parasitics.
- The stricter variant of the kit's antenna deck was not run on either level.
  The kit's own deck counts a driver that a net reaches only through a higher
  metal, which can hide an antenna fault on a net that crosses a lane's edge,
  and the stricter variant does not. The sign-off's antenna check passes at
  both levels, but your chip-level check with the stricter variant can still
  report nets inside the block. The abstract's pins carry the router's
  antenna values, so your router can repair your own nets into the block.
- The timing models cover the functional mode only. Scan shift has its
  constraints, budget files and flat reports, but no model.
- The timer leaves path exceptions with ``-through`` or ``-to`` out when it
  writes a model, so a model may be tighter than the block where such an
  exception reaches a port.
