Top global route with the lane abstract
=======================================

This run placed the synthesized top and routed it once, before any clock
tree, to find out whether the floorplan in ``doc/floorplan.rst`` holds
its timing at placement and whether the interface strips and the SRAM band can carry their
wiring. It used ``make rx-place`` and ``make rx-groute`` on 4 threads.

Inputs
------

The top's own logic was synthesized from the current RTL with ``cdr_lane`` as
a black box and the SRAM's slow Liberty: 6,724 cells with 1,535 registers,
8 SRAMs and 4 lanes, and 122,810 um2 of logic. The lanes were read as the
abstract and slow timing view of the placed lane in ``build/cdr_lane/views``
(491.52 x 778.68 um). Figures that depend on the lane's timing or its pins are
estimates until the routed lane writes its views.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Run time
   * - Synthesis
     - 6,724 cells, 1,535 registers
     - 1 s
   * - Floorplan, scan swap, power grid
     - die 3012.00 x 1204.80 um, 12 macros placed and locked, 9,273 cells
       with 2,744 tie cells, 1,535 flops swapped
     - 1 s
   * - Global placement
     - 11,867 cells after the placer's repair (2,914 buffers), WNS +0.84 ns
     - 2 s
   * - Scan stitching
     - 5 chains through the top's segments and lanes 0 to 3
     - under 1 s
   * - Detailed placement
     - 12,688 cells (3,760 buffers, 2,719 tie cells), 203,665 um2, WNS
       +0.10 ns
     - 3 s
   * - Global route
     - 22 tracks of overflow on 21 gcell edges, 1,370,322 um of wire
     - 1 s

The whole flow ran in 8 s. Each stage saved its database under
``build/cdr_rx``.

What went wrong and what was changed
------------------------------------

The first placement with the real abstract missed by 0.78 ns. The worst paths
ran from ``core_reset_stage[1]``, the last register of the core reset
distribution, to the synchronous reset logic of the strips. The placer's own
repair, in its timing-driven mode, had buffered that net into a chain::

  core_reset_stage[1]$_DFF_P_/Q -> _625_ -> _626_ -> rebuffer4744 -> rebuffer4862
    -> ... (26 buffers) ... -> g_deskew[0].u_deskew._0926_ -> data_q[6]/D   -0.78 slack

The core reset net, ``scan_en`` and the tie nets are now held while the placer
repairs, and ``repair_design`` builds their trees after it. Paths from
``core_reset_stage[1]`` now have 0.76 ns to spare at placement.

Synthesis leaves one tie cell for each constant, so a single net held every
flop's ``RESET_B`` high across the die, and constants entering the kept units
passed chains of buffers. The floorplan now removes those 176 buffers and
gives each tied pin its own tie cell.

In earlier runs on a stand-in abstract, the placer spread the alignment
control's per-lane status registers along the strips of lanes 1 to 3, and
put the strip write registers of lane 3 into the slot. A region now keeps the alignment control, lane order and
ring root in the east part at the height of the band, and a blockage keeps the
slot free of cells. These regions need the units' names on every cell, so
synthesis keeps the four units as modules and writes the netlist flat with
their paths.

A region for each lane's deskew unit, which keeps each unit in its own
strip, was tried and not kept. The status buses from the strips to the east part are 2 mm long and
get repeaters. Over the SRAMs there are no rows, so the repeaters were moved
into the slot, the north band or even the south band, and the buses followed
them.

.. list-table:: Placed timing and global route overflow, each with the real abstract
   :header-rows: 1

   * - Flow
     - Placed WNS / TNS (ns)
     - Overflow (tracks)
     - Tightest gcell area, share of what detailed routing can fill
   * - East region, slot blocked, timing-driven placement
     - -0.78 / -11.59
     - 251
     - 100%
   * - The same, placement not timing-driven
     - -0.24 / -0.29
     - 1,854
     - 123%
   * - Regions for the strips, placement not timing-driven, with the slot or
       the north band blocked
     - -0.48 to -2.22
     - 5,480 to 28,815
     - 246% to 761%
   * - Regions for the strips, timing-driven placement, nets held
     - -2.14 / -29.71
     - 2,866
     - 99%
   * - Final: no strip regions, timing-driven placement, nets held
     - +0.10 / 0.00
     - 22
     - 96%

Routing
-------

The global router's summary of its last pass was::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  Metal2          140216         21019           14.99%             0 /  0 /  0
  Metal3          249560         38383           15.38%             2 /  0 / 20
  Metal4          340995         30972            9.08%             0 /  0 /  0
  Metal5          852672         66504            7.80%             1 /  0 /  2
  Total          1583443        156878            9.91%             3 /  0 / 22
  [INFO GRT-9010] 21 gcell edges exceed the adjusted capacity by 22 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (1555.2, 878.4) (1584.0, 907.2) um: 96% of what detailed routing can fill

The overflow is against the adjusted capacity only, and every overflowing edge
still has free tracks. The layer use in the strip and band tiles, from
``reports/5_1_global_route.regions.rpt``, is below. Demand counts the tracks
that cross gcell edges in the region, as the router does. Capacity is the
region's tracks less the router's layer adjustment, and on Metal2 to Metal4
less the SRAMs. Power straps are not taken off, so the use on Metal5 is a
little low.

.. list-table:: Layer use in the strip and band tiles (estimate)
   :header-rows: 1

   * - Region
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - Overflow
   * - strip (60 um row between the SRAM rows, gaps included)
     - 27.8%
     - 64.3%
     - 7.8%
     - 51.4%
     - 21 tracks on 18 edges
   * - band (the two SRAM rows, gaps included)
     - 30.2%
     - 16.5%
     - 20.1%
     - 11.3%
     - 1 track on 1 edge

The strip is the busiest part of the die. The overflow lies in the strips of
lanes 2 and 3 near the east ends of their pairs, and most of the nets there
are repeater nets of repair. Metal5 over the SRAM rows is used at 11%, so the
band still has most of its tracks for the long buses.

Timing
------

The functional constraints (``constraints/cdr_rx_func.sdc``) were read at the
slow corner, with 5% derates, 0.22 ns of setup uncertainty and ideal clocks.

.. list-table:: Functional mode, slow corner, ideal clocks (estimate)
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ns)
     - Worst hold slack (ns)
   * - Global placement
     - +0.84 / 0.00
     - -0.02
   * - Detailed placement
     - +0.10 / 0.00
     - -0.23
   * - Global route
     - +0.77 / 0.00
     - -0.31

The worst placed path is inside the alignment control: from
``u_align.at_marker_0[2]`` through the slot rules of ``cdr_align_ctrl.sv`` to
``u_align.at_marker_0[1]``, 29 cells of which 10 are repair buffers,
+0.10 ns. When
placement was not timing-driven, the worst path was the fill update of
``cdr_deskew_lane.sv`` (``valid_q`` through ``write_count``, ``next_fill`` and
``stop`` to ``fill``), -0.24 ns with unsized cells. Both are logic depth, and
both are within the -0.375 ns allowed at placement.

.. list-table:: Worst path of each interface at global route
   :header-rows: 1

   * - Path
     - Slack (ns)
   * - SRAM read data to its strip register (lane 3)
     - 0.77
   * - strip command register to SRAM input
     - 3.64
   * - lane output to ``scan_out[3]``
     - 1.86
   * - ``core_reset_stage[1]`` to ``u_lane0/core_rst_n``
     - 2.00
   * - output register to ``link_sym[63]``
     - 3.21

The hold misses are on SRAM address inputs, whose hold time is about 0.7 ns at
the slow corner. They are left for hold repair after the clock tree.

The early sign-off run on ``3_place.def`` fails its sdc check with the
current ``signoff/cdr_rx.toml``, because no ``[[timing.port]]`` entry covers
the scan ports in functional mode or any port in shift mode. With those
entries added to the configuration, it ended SIGNOFF PARTIAL in 9 s, with
lock, sdc, constrained and exceptions passing.

Not checked
-----------

- Clock trees, hold repair, detailed routing, antennas and the static drop of
  the top's grid.
- The fast and typical corners, and the shift mode at placement.
- Equivalence of the placed netlist with the RTL.
- The deskew units sit only half in their own strips (lane 3's unit mostly in
  the east part), against the plan. The strip regions tried so far made the
  route worse.
- The placer's repair added 27,058 um2 of buffers and sizing, 49% of the
  placed logic area at that point.
- ``scan_en`` has no buffer tree yet.
- The lane's fast and typical views in ``build/cdr_lane/views`` are older than
  its abstract and slow view, and the abstract has no antenna values.
