Top floorplan
=============

The top ``cdr_rx`` is laid out along its data flow. Samples enter on the south
edge and climb straight into the four lanes, which stand side by side along
that edge. Each lane's symbols continue north into the interface strip of its
SRAM pair, the deskew read data run east over the SRAM rows to the east
quarter, and the link output leaves again on the south edge at the east end.
The register ring and the test and reset pins are on the north edge.

The outline is computed from the lane's LEF and the SRAM's LEF by
``flow/cdr_rx/outline.tcl``, so it follows the lane when its size changes. The
figures below are for a lane of 600 x 960 um. That size comes from a stand-in
abstract, so every figure that depends on it is an estimate until the placed
lane writes its own views.

Outline
-------

The die height is the stack of blocks from south to north. The die width then
follows from the 2.5:1 aspect ratio of the requirements.

.. list-table:: Stack from the south edge (lane of 600 x 960 um, estimate)
   :header-rows: 1

   * - Item
     - Height (um)
     - Reason
   * - South band
     - 41.58
     - 40 um for the sample wires and any input hold cells, rounded up to a
       row
   * - Lane partition
     - 960.00
     - lane LEF
   * - Slot
     - 20.00
     - lane-to-lane ring wires and the lanes' north pins, below the lower SRAM
   * - Lower SRAM (MX)
     - 136.97
     - SRAM LEF
   * - Interface strip
     - 60.00
     - the pair's write and read registers, hold-delay cells and pin access
   * - Upper SRAM (R0)
     - 136.97
     - SRAM LEF
   * - North band
     - 30.72
     - north pins and the ring's east-west run, rounded up to 0.96 um

The stack gives a die of 3465.60 x 1386.24 um (4.80 mm2, an estimate). The
height is rounded to 0.96 um so that the width, 2.5 times the height, lands on
the 0.48 um site grid. The core is inset by 4.8 um at the east and west
edges and by 7.56 um (two rows) at the north and south edges.

Lanes and channels
------------------

The lanes are placed west to east, lane 0 flush with the west core edge, at a
pitch of the lane width plus a 20.16 um channel (42 sites). The channels carry
no bus, because the lane-to-lane ring and scan wires run in the slot and the
long buses run over the SRAM rows. A placement blockage keeps them free of
cells. The channel stays well under the 40 um that the requirements allow, so
that the east quarter keeps its width.

.. list-table:: Lane positions (estimate)
   :header-rows: 1

   * - Lane
     - West edge x (um)
     - East edge x (um)
   * - 0
     - 4.80
     - 604.80
   * - 1
     - 624.96
     - 1224.96
   * - 2
     - 1245.12
     - 1845.12
   * - 3
     - 1865.28
     - 2465.28

The lanes span 71% of the die width. The east quarter runs from x = 2465.28 um
to the east core edge, about 995 um, and holds the alignment control, the
lane-order mux, the output register, the band's read-data station and the
ring root.

SRAM pairs and the strip
------------------------

Each pair stands above its lane, flush with the lane's west edge. The lower
SRAM is mirrored (MX), so that its pin row faces up into the strip, and the
upper one is placed R0 with its pin row facing down into it. The even-slot
SRAM of a lane is the lower one. The script finds each lane's SRAMs by walking
forward from the lane's output pins, so it does not depend on instance names.

The pair is 419.95 um wide against a lane pitch of 620.16 um, so a gap of
200.21 um separates the pairs. The gap sits over the east part of each lane,
where the lane's symbol pins are, and the 22 symbol wires climb through it
into the strip. Because every strip is at the same height, the strips and the
gaps between them form one east-west row of standard-cell area from lane 0 to
the east quarter.

The rows are cut 2 um clear of every macro, so no cell abuts an SRAM pin
edge.

Layers
------

Top signals use Metal2 to Metal5. The lanes and the SRAMs block Metal1 to
Metal4, so over them the top routes on Metal5 alone, which runs east-west.
Over one SRAM row Metal5 offers 326 tracks at the 0.42 um pitch. The SRAM
straps take about a fifth of them, which leaves some 260 tracks a row, over
500 for the two rows, for the roughly 180 long wires of the deskew read data,
alignment commands and marker status. TopMetal1 and TopMetal2 carry power only.

Pins
----

All pins are on Metal2, on the site grid, and are placed by
``flow/cdr_rx/floorplan.tcl``.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Order and position
   * - ``sample_l0`` .. ``sample_l3``
     - south
     - each bit exactly below the ``sample_in`` pin of the same bit on its
       lane, lanes 0 to 3 west to east, bit 0 westmost
   * - ``core_clk``
     - south
     - midway between ``sample_l3[47]`` and ``link_sym[0]`` (x = 2704.32 um,
       estimate)
   * - ``link_sym``, ``link_valid``, ``link_err``
     - south
     - 4.8 um pitch ending 60 um from the east edge, in this order:
       ``link_sym[0]`` westmost, ascending to ``link_sym[71]``, then
       ``link_valid[0]`` to ``link_valid[7]``, then ``link_err[0]`` to
       ``link_err[3]``
   * - scan, test, resets, ``ring_clk`` and ring
     - north
     - 9.6 um pitch, centred over the east quarter, west to east:
       ``scan_in[0..4]``, ``scan_en``, ``test_mode``, ``core_rst_n``,
       ``ring_rst_n``, ``ring_clk``, ``ring_data_in[0..7]``,
       ``ring_frame_in``, ``ring_data_out[0..7]``, ``ring_frame_out``,
       ``scan_out[0..4]``

The floorplan stops with an error if the lane's ``sample_in`` pins do not
ascend from west to east, because the front end's pin order is fixed and the
top never permutes it. It also stops if a port is left without a place.

Power grid
----------

The grid is defined in ``flow/cdr_rx/pdn.tcl``. VDD and VSS reach the whole
block on TopMetal2, which is the pin layer for the chip's grid, and come down
to each kind of load as follows.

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
drop budget of the top's grid is 1.5%, the other half of the 3% going to the
lane. The drop has not been analysed yet.

Running the floorplan
---------------------

The flow settings are in ``flow/cdr_rx/config.mk`` and the stage scripts
beside it. The make include in ``tools/`` names the tools and the build
folder. The lane views are taken from ``LANE_DIR`` (``cdr_lane.lef``,
``cdr_lane_slow.lib``, ``cdr_lane_fast.lib`` and ``cdr_lane.gds``), which
defaults to the lane's own results under ``build/cdr_lane``. Each stage saves
its database. ``flow/cdr_rx/global_route_trial.tcl`` routes the placed top
once, without a clock tree, and reports the layer use in the strip and band
tiles. ``flow/cdr_rx/save_image.tcl`` draws a stage from its DEF.
