Top global route trial with the lane abstract
=============================================

This run routed the placed top once, before any clock tree, to find out
whether the interface strips and the SRAM band can carry their wiring. It
used the floorplan described in Top floorplan and stopped after global
routing.

Inputs
------

Every figure here is an estimate, for two reasons. The lane was read as a
stand-in abstract of 600 x 960 um with the partition's ports, Metal4 supply
stripes and scalar timing (1.7 ns clock to output, 0.35 ns setup), because no
placed lane had written its views yet. The top's own logic was a stub netlist
of 3,751 cells (976 registers). It contains the project's deskew lane and SRAM
wrapper, while the alignment control, lane-order mux and ring root are
simplified stand-ins with the same buses. The top's estimate is about 10,500
cells, so the east quarter carried under half of its expected logic.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Run time
   * - Floorplan, macros, pins, grid
     - die 3465.60 x 1386.24 um, 12 macros placed and locked, 310 pins
     - under 1 s
   * - Placement
     - 5,713 instances, 60% of the core with the macros
     - 2 s
   * - Global route
     - no overflow, 695,533 um of wire
     - 1 s

The run used 4 threads. Each stage saved its database under
``build/cdr_rx/results``.

Routing
-------

The global router's own summary of the last pass was::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  ---------------------------------------------------------------------------------------
  Metal2          176168          9407            5.34%             0 /  0 /  0
  Metal3          311934         15198            4.87%             0 /  0 /  0
  Metal4          425649         16966            3.99%             0 /  0 /  0
  Metal5         1130911         41363            3.66%             0 /  0 /  0
  ---------------------------------------------------------------------------------------
  Total          2044662         82934            4.06%             0 /  0 /  0

The strip and band tiles therefore end with no overflow. The layer use in
those tiles, from ``global_route_trial_regions.rpt``, is below. Demand is the
route guides' length along each layer's direction, and capacity is the
region's tracks less the router's layer adjustment (0.65 on Metal2, 0.5 on
Metal3, 0.15 above) and less the SRAMs on Metal2 to Metal4. Because every
single-tile guide counts as a full tile length, the demand is an upper bound.

.. list-table:: Layer use in the strip and band tiles (estimate)
   :header-rows: 1

   * - Region
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - strip (60 um row between the SRAM rows, gaps included)
     - 93.6%
     - 92.3%
     - 17.9%
     - 49.0%
   * - band (the two SRAM rows, gaps included)
     - 46.3%
     - 31.6%
     - 14.0%
     - 7.6%

The strip is the busiest part of the die. Its Metal2 and Metal3 use comes
from the pin access of the eight SRAM pin rows and the local write and read
wiring. Against the raw track count that is about 33% of Metal2 and 46% of
Metal3, so detailed routing has room, but the strip has little left for new
long wires. Metal5 over the SRAM rows is used at 7.6%, so the long east-west
buses have several times the tracks they need there.

The first pass of the router left 579 tracks of overflow on 373 tile edges,
and the repair passes cleared it by the seventh. A second run that wrote the
congestion report after every pass showed that 57 of the 63 overflowing tiles after the first repair lay on one
net, ``core_clk``, on a column straight above lane 0's clock pin. The lane's
clock pin sits on its north edge under the lower SRAM, where no vertical layer
is free, and the unbuffered clock net first tried to climb through the SRAM to
the strip. It was rerouted along the 20 um slot. The same holds for the lane's
other control pins in the stand-in abstract (resets, scan and ``lane_id``),
which lie under the lower SRAM. They can only be reached along the slot on
Metal3 and Metal5.

Timing
------

The functional constraints (``constraints/cdr_rx_func.sdc``) were read at both
corners with ideal clocks. The shift constraints were also read on the placed
top, with no setup miss.

.. list-table:: Functional mode, slow corner, ideal clocks (estimate)
   :header-rows: 1

   * - Figure
     - Placement
     - Global route
   * - Setup WNS / TNS (ns)
     - 0.00 / 0.00
     - 0.00 / 0.00
   * - Worst setup slack (ns)
     - 1.33
     - 1.28
   * - Worst hold slack (ns)
     - -0.50
     - -0.50

The worst setup path lies in the stand-in alignment control and says nothing
about the design. The interface paths at global route were:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ns)
   * - SRAM read data to its strip register
     - 1.64
   * - write pointer to SRAM input
     - 4.67
   * - lane symbol output to the strip write register
     - 4.86
   * - ``sample_l3[38]`` to the lane input
     - 4.11
   * - output register to ``link_sym[50]``
     - 2.69
   * - lane 0 strip read register to the band station in the east quarter (placement)
     - 4.95

The hold misses are on the SRAM address inputs, which need about 0.77 ns of
hold. They are left for hold repair after the clock tree.

Not checked
-----------

- The lane's real abstract, pin positions and timing views. The run must be
  repeated once the placed lane writes them.
- The top's real netlist. The stub underfills the east quarter.
- Clock trees, hold repair, detailed routing, antennas and the static drop of
  the top's grid.
- The lane's scan outputs had no timing in the stand-in views, so
  ``scan_out`` showed as unconstrained. This is a fault of the stand-in, not
  of the constraints.
- Pin-referenced timing of the sample and link ports, which needs the clock
  tree.
