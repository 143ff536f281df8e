Top floorplan
=============

The top ``cdr_rx`` is laid out along its data flow. Samples enter on the south
edge and climb straight into the four lanes, which stand side by side along
that edge. Each lane's symbols continue north into the interface strip of its
SRAM pair, the deskew read data and status run east along the band to the
east part of the die, and the link output leaves again on the south edge at
its east end. The register ring and the test and reset pins are on the north
edge.

The outline is computed from the lane's LEF and the SRAM's LEF by
``flow/cdr_rx/outline.tcl``, so it follows the lane whenever its abstract
changes. The figures below come from ``make rx-place`` and ``make rx-groute``
with the lane abstract of 491.52 x 778.68 um and the slow timing view that the
placed lane wrote to ``build/cdr_lane/views``. Sizes that follow from the
lane's LEF move with it. Timing that crosses a lane pin rests on that view and
is an estimate until the routed lane writes its own.

Outline
-------

The die height is the stack of blocks from south to north. The die width then
follows from the 2.5:1 aspect ratio of the requirements.

.. list-table:: Stack from the south edge
   :header-rows: 1

   * - Item
     - Height (um)
     - Reason
   * - South band
     - 41.58
     - 40 um for the sample wires, rounded up to a row
   * - Lane partition
     - 778.68
     - lane LEF
   * - Slot
     - 20.00
     - ring and lane-to-lane wires, and the lanes' north pins
   * - Lower SRAM (MX)
     - 136.97
     - SRAM LEF
   * - Interface strip
     - 60.00
     - the pair's write and read registers and pin access
   * - Upper SRAM (R0)
     - 136.97
     - SRAM LEF
   * - North band
     - 30.60
     - 30 um for the north pins and the ring, rounded up so that the height
       is a multiple of 0.96 um

The stack gives a die of 3012.00 x 1204.80 um (3.63 mm2). The height is a
multiple of 0.96 um so that the width, 2.5 times the height, lands on the
0.48 um site grid. The core is inset by 4.8 um at the east and west edges and
by 7.56 um (two rows) at the north and south edges.

Lanes and channels
------------------

The lanes are placed west to east, lane 0 flush with the west core edge, at a
pitch of the lane width plus a 20.16 um channel (42 sites). A placement
blockage keeps each channel free of cells. No bus is planned through the
channels, because the lanes' north pins face the slot and the long buses run
along the band.

.. list-table:: Lane positions
   :header-rows: 1

   * - Lane
     - West edge x (um)
     - East edge x (um)
   * - 0
     - 4.80
     - 496.32
   * - 1
     - 516.48
     - 1008.00
   * - 2
     - 1028.16
     - 1519.68
   * - 3
     - 1539.84
     - 2031.36

The lanes span 67% of the die width. The east part runs from x = 2031.36 um
to the east core edge, 975.84 um, and holds the alignment control, the
lane-order mux with the band station, the output register and the ring root.
Because the height fixes the width, the east part is a third of the die
rather than a quarter, and most of it south of the band is empty.

SRAM pairs and the strip
------------------------

Each pair stands above its lane, flush with the lane's west edge. The lower
SRAM is mirrored (MX), so that its pin row faces up into the strip, and the
upper one is placed R0 with its pin row facing down into it. The even-slot
SRAM of a lane is the lower one. The floorplan finds each lane's SRAMs by
walking forward from the lane's output pins, so it does not depend on instance
names.

The pair is 419.95 um wide against a lane pitch of 511.68 um, so a gap of
91.73 um separates the pairs. The gap stands over the east 71.57 um of each
lane and its channel. The lane's clock, reset, symbol and ring output pins
are in that part of its north edge, so their wires climb straight into the
gap. Every strip is at the same height, so the strips and the gaps form one
east-west row of standard-cell area from lane 0 to the east part.

The rows are cut 2 um clear of every macro, so no cell abuts an SRAM pin edge.

Regions and blockages
---------------------

The placement is guided by two regions and two kinds of blockage. Cells are
assigned to a region by their unit's instance path, which synthesis keeps in
every cell name.

.. list-table::
   :header-rows: 1

   * - Area
     - Kind
     - Holds or keeps out
   * - East part, from the east edge of lane 3 and from the bottom of the
       lower SRAM row to the core's north edge
     - region
     - ``u_align``, ``u_order``, ``u_ring_root``, both reset synchronizers and
       the reset distribution registers
   * - Link pins, 20 um beyond each end of the pin row and 50 um high
     - region
     - ``u_order.link_*``, the output register
   * - Slot above the lanes, lane 0 to lane 3
     - blockage
     - all cells
   * - Channels between lanes
     - blockage
     - all cells

Without the east region the placer pulls the alignment control's per-lane
status registers into the strips, whose Metal2 and Metal3 then overflow.
Without the slot blockage the strips' write registers and the repeaters of the
east-west buses settle in the slot and take the buses into its 20 um.

The deskew units have no region. The placer keeps each unit's SRAM-facing
logic in its own strip and pulls the rest east, toward the alignment control.
In the global route run, lanes 0 to 2 have about half of their unit's cells
in their own strip, and lane 3's unit has 566 of its 931 cells in the east
part. A region for each strip gave a far worse route, as
``runs/cdr_rx_groute_trial.rst`` shows.

Layers
------

Top signals use Metal2 to Metal5, and Metal1 carries only the rails and the
cells' own pins. The lanes and the SRAMs block Metal1 to Metal4, so over them
the top routes on Metal5 alone, which runs east-west. TopMetal1 and TopMetal2
carry power only.

The global router derates Metal2 by 0.65, Metal3 by 0.5 and Metal4 and Metal5
by 0.15. Metal2 holds the cells' pin access. Metal5 carries the long buses
over the SRAM rows and the lanes, so it keeps almost all of its tracks. Over
one SRAM row Metal5 offers 326 tracks at the 0.42 um pitch.

Pins
----

Every pin is placed by ``flow/cdr_rx/floorplan.tcl`` on the 0.48 um grid.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge and layer
     - Order and position
   * - ``sample_l0`` .. ``sample_l3``
     - south, the layer of the lane's ``sample_in`` pins (Metal2)
     - each bit exactly below the ``sample_in`` pin of the same bit on its
       lane, lanes 0 to 3 west to east, bit 0 westmost (``sample_l0[0]`` at
       x = 38.40 um, ``sample_l3[47]`` at 1997.76 um)
   * - ``core_clk``
     - south, Metal2
     - midway between ``sample_l3[47]`` and ``link_sym[0]`` (x = 2275.68 um)
   * - ``link_sym``, ``link_valid``, ``link_err``
     - south, Metal2
     - 4.8 um pitch from x = 2553.60 um to 2952.00 um (60 um from the east
       edge), in this order: ``link_sym[0]`` to ``link_sym[71]``, then
       ``link_valid[0]`` to ``link_valid[7]``, then ``link_err[0]`` to
       ``link_err[3]``
   * - scan, test, resets, ``ring_clk`` and ring
     - north, Metal2
     - 9.6 um pitch, centred over the east part (x = 2368.32 um to
       2675.52 um), west to east: ``scan_in[0..4]``, ``scan_en``,
       ``test_mode``, ``core_rst_n``, ``ring_rst_n``, ``ring_clk``,
       ``ring_data_in[0..7]``, ``ring_frame_in``, ``ring_data_out[0..7]``,
       ``ring_frame_out``, ``scan_out[0..4]``

The floorplan stops with an error if the lane's ``sample_in`` pins do not
ascend from west to east, because the front end's pin order is fixed and the
top never permutes it. It also stops if a port is left without a place.

Power grid
----------

The grid is defined in ``flow/cdr_rx/pdn.tcl`` with the widths and pitches of
``flow/cdr_rx/config.tcl``. VDD and VSS reach the block on TopMetal2, which is
the pin layer for the chip's grid.

.. list-table::
   :header-rows: 1

   * - Grid
     - Layer
     - Width and pitch (um)
     - Connects
   * - Standard cells
     - Metal1 rails, TopMetal1, TopMetal2
     - rails 0.44; TopMetal1 and TopMetal2 2.2 at 75.6
     - Metal1 to TopMetal1, TopMetal1 to TopMetal2
   * - Lanes
     - Metal5 straps
     - 2.0 at 30.24
     - the lane's Metal4 stripes to Metal5, Metal5 to TopMetal1
   * - SRAMs
     - Metal5 straps
     - 2.0 at 20.16
     - the Metal4 pins ``VDD!``, ``VDDARRAY!`` and ``VSS!`` to Metal5, Metal5
       to TopMetal1

``VDD!`` and ``VDDARRAY!`` both join VDD and ``VSS!`` joins VSS. The static
drop budget of the top's grid is 1.5%. The drop has not been analysed yet.

Tie cells
---------

Synthesis leaves one tie cell for each constant, with chains of buffers behind
it where the constant enters a kept unit. The floorplan removes those buffers
(176 in the current netlist) and gives every tied pin a tie cell of its own,
because the single net that holds each flop's ``RESET_B`` high would otherwise
span the die. This makes 2,744 tie cells. The tie nets are then held while
placement repairs, so that they keep their cells inside the regions.

Scan
----

Every flop of the top is swapped for its scan twin after the floorplan, under
the same name. After global placement each chain is stitched through the top's
own segment and then through lanes 0 to 3:

  ``scan_in[k]`` -> top segment -> ``u_lane0.scan_in[k]`` ->
  ``u_lane0.scan_out[k]`` -> ``u_lane1.scan_in[k]`` -> ... ->
  ``u_lane3.scan_out[k]`` -> ``scan_out[k]``

Chains 0 to 3 hold the ``core_clk`` flops, split by x from the east, and
chain 4 holds the ``ring_clk`` flops. Each segment is ordered by nearest
neighbour from its ``scan_in`` pin. A flop whose data cone starts at a flop of
the other clock, or at ``core_rst_n`` or ``ring_rst_n``, is a synchronizer's
first stage and is moved off the end of its segment (7 such flops). After
repair the detailed placement stage follows every chain through any buffers
and stops if one is broken or passes the lanes out of order.

``scan_en`` is left whole at placement, because it gets a buffer tree of its
own later.

Running the flow
----------------

The stages are Tcl scripts in ``flow/cdr_rx`` run by the router, with their
settings in ``flow/cdr_rx/config.tcl``. ``flow/cdr_rx.mk`` holds the targets,
and the tools behind ``SYNTHESIZE_TOP`` and ``LAYOUT`` are named in ``tools/``.

.. list-table::
   :header-rows: 1

   * - Target
     - Does
     - Writes
   * - ``rx-synth``
     - synthesis of the top's own logic, with ``cdr_lane`` as a black box
     - ``build/cdr_rx/synth/cdr_rx.v``
   * - ``rx-place``
     - floorplan, scan swap, power grid, global placement, scan stitching,
       detailed placement
     - ``build/cdr_rx/2_1_floorplan.odb`` to ``3_3_place_detail.odb``,
       ``3_place.def``, ``3_place.v``
   * - ``rx-groute``
     - one global route, timing and the strip and band report
     - ``5_1_global_route.odb``, ``.guide``, ``reports/5_1_global_route.*``
   * - ``rx-early``
     - the sign-off's early checks on ``3_place.def``
     - ``build/signoff/cdr_rx.early``
   * - ``rx-picture``
     - pictures of the placement and of the overflow left by the global route
     - ``3_place.png``, ``5_1_global_route.png``

Each stage saves its database and runs again only when the content of one of
its inputs changes, so you can change a stage's script and rerun from that
stage. The lane views are read from ``RX_LANE_VIEWS`` (default
``build/cdr_lane/views``) and are never built from here. A missing view stops
the stage that reads it. To run the top against other views, give
``RX_LANE_VIEWS=FOLDER`` on the make command line. ``rx-early`` then passes
the folder to the sign-off as its ``lane_views`` variable.
