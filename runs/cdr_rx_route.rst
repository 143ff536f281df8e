Top clock trees, routing and GDS
================================

This run took the placed top from ``make rx-place`` through the clock trees,
global and detailed routing and fill to ``build/cdr_rx/final.def`` and the
merged GDS, against the routed lane's views in ``build/cdr_lane/views`` (the
set written at 02:43, with the lane's clock insertion delay in its Liberty and
antenna values in its abstract). Every stage ran on 4 threads.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Does
     - Run time
   * - ``4_1_cts``
     - ``cts.tcl``
     - port buffers, both clock trees, SRAM clocks on the register tree,
       ``scan_en`` tree, repair at both corners of both modes
     - 9 s
   * - ``5_1_global_route``
     - ``global_route.tcl``
     - lane antenna diodes, global route, repair on the routes, antenna repair
     - 5 s
   * - ``5_2_detail_route``
     - ``detail_route.tcl``
     - detailed route and antenna check
     - 6 s
   * - ``5_3_fill``
     - ``fill.tcl``
     - ``sg13g2_fill_1``, ``_2``, ``_4`` and ``_8`` only
     - under 1 s
   * - ``6_final``
     - ``final.tcl``
     - extraction, timing, routing and antenna checks, ``final.def``,
       ``final.v``, ``final.spef``
     - 3 s
   * - ``final.gds``
     - ``scripts/stream_gds.py``
     - the top with four lanes and eight SRAMs, merged in KLayout
     - about 10 s

The whole flow from the floorplan to ``final.def`` took 33 s, and
``make rx-groute`` (floorplan to global route) 21 s. The stages from the tree
on read both corners (``slow_1p08V_125C`` and ``fast_1p32V_m40C``, the SRAM's
fast view at -55 C) and both modes. The shift constraints time a copy of each
corner, so that repair sees the scan paths and the crossings that shift mode
times.

Results
-------

.. list-table:: Timing, 5% derates, propagated clocks (estimates before ``6_final``)
   :header-rows: 1

   * - Stage
     - Slow WNS / TNS (ns)
     - Slow hold (ns)
     - Fast WNS (ns)
     - Fast hold (ns)
   * - Detailed placement, ideal clocks
     - -0.664 / -5.05
     - -0.399
     -
     -
   * - Clock trees and repair
     - +1.158 / 0
     - +0.253
     - +3.222
     - +0.101
   * - Global route and repair
     - +1.030 / 0
     - +0.250
     - +3.285
     - +0.101
   * - Final, extracted
     - +1.163 / 0
     - +0.247
     - +3.252
     - +0.087

Shift mode meets setup by more than 16 ns, and its hold slack equals the
functional one at each corner (0.247 and 0.087 ns at the end). The worst
placed path ran from ``core_reset_stage[1]`` to the lane 0 strip, which the
reset's hold during placement leaves unbuffered, and the tree stage's repair
closes it.

.. list-table:: Clock arrival at the end, mean of early and late (ns)
   :header-rows: 1

   * - Sinks
     - Slow: min, mean, max
     - Fast: min, mean, max
   * - ``core_clk`` registers (1,330)
     - 1.455, 1.540, 1.620
     - 0.660, 0.702, 0.740
   * - ``core_clk`` SRAM clock pins (16)
     - 1.570, 1.595, 1.620
     - 0.715, 0.728, 0.740
   * - ``core_clk`` lane pins (4)
     - 0.695, 0.716, 0.740
     - 0.325, 0.339, 0.350
   * - ``ring_clk`` registers (205)
     - 1.055, 1.095, 1.135
     - 0.460, 0.479, 0.495
   * - ``ring_clk`` lane pins (4)
     - 0.685, 0.690, 0.695
     - 0.295, 0.320, 0.330

The SRAMs are clocked 55 ps after the mean of the top's registers at the slow
corner and 26 ps after it at the fast one. The lane's view puts its
``core_clk`` insertion delay at about 0.87 ns (slow) and 0.39 ns (fast) for
the 50 to 75 ps edge at its pin, so the lane's registers sit about 40 ps
(slow) and 30 ps (fast) after the top's mean. The slowest clock edge at a top register is 95 ps at the slow
corner. ``report_clock_skew`` gives larger figures because it counts the
clock gates' own clock pins as sinks (``reports/6_final.clocks.rpt``).

.. list-table:: Cells at the end
   :header-rows: 1

   * - Kind
     - Count
   * - Logic
     - 5,640
   * - Buffers and inverters outside the trees (301 port buffers,
       ``scan_en`` tree, repair)
     - 5,229
   * - Clock tree buffers and inverters
     - 565
   * - Hold buffers
     - 238
   * - Tie cells
     - 2,727
   * - Antenna diodes (401 beside the lanes, 3 from antenna repair)
     - 404
   * - Fill cells
     - 95,600

Every net of both trees and of the ``scan_en`` tree drives 8 pins at most
(``scan_en`` passes 499 cells). The router left 0 violations, the check of
the final layout found 0, and the antenna checks after global routing,
detailed routing and at the end found 0.

Sign-off
--------

``signoff run signoff/cdr_rx.toml --only slack,electrical,clocks,routing,antenna``
passed all five groups on this layout::

  figures: wire_length_um=1.2159e+06 period_ns=7.5 setup_slack_ns=1.1525 hold_slack_ns=0.075596
  clock_skew_ns 0.177, port_skew_ns 0.074, clock_slew_ps 61.8 (typical)

The first run on an earlier layout failed three groups. Shift-mode hold missed
by 1 ps on two ``ring_clk`` to ``core_clk`` paths, which the functional
constraints leave out of hold repair. 231 ports met logic without a buffer.
36 register clock pins had edges of up to 176 ps at the typical corner. The
tree stage now repairs both modes, buffers the ports, and releases the
placement regions before the tree (below).

Global route overflow
---------------------

The placement-only route of the earlier trial left 22 tracks of overflow, 21
of them on Metal3 in the strip. Once the route followed the clock tree it
left 94. Every overflowing edge lay in a strip on the column of a TopMetal1
stripe, or on the 4.8 um between lane 0 and the west die edge. These causes
were found, in the order of the table.

- The tree builder put a non-default rule on 217 clock nets, every level but
  the leaves, because the lanes carry insertion delay. The tree is now built
  without the rule.
- Diodes for lane 0's ring, test and chain 4 inputs, which face the slot under
  the lower SRAM, were legalized into the strip and drew their nets down the
  die edge. Those diodes now start beside the net's driver.
- Clock, hold and repair buffers join no placement region, so the legalizer
  kept them out of the east part and set leaf buffers of its registers 300 um
  below them. The regions are released before the tree.
- Placement pulled the pointer, fill and sequence logic of lanes 0 and 1 into
  the strips of lanes 2 and 3. At x = 1400 um, 70 of the 157 strip routes came
  from lane 0's unit and 33 from lane 1's. Each deskew unit is now fenced to
  its own pair's width of strip during placement, which leaves 5 and 18.
- The rails' via stack under each TopMetal1 stripe has a 0.62 um Metal5 pad,
  which took three Metal5 tracks at each rail while the tracks were centred
  on the rails. Metal5 tracks now run half a pitch off, which raised the
  router's Metal5 capacity by 1.8%.

.. list-table:: Global route overflow after the tree (tracks, first route / after repair)
   :header-rows: 1

   * - Flow
     - Overflow
     - Where
   * - Tree with the builder's rules
     - 117 / 94
     - die edge beside lane 0, strips 2 and 3
   * - No rule on clock nets
     - 7 / 9
     - strips 2 and 3
   * - Port buffers and shift-mode repair added
     - 105 / 99
     - die edge (19 edges), strips 2 and 3
   * - Diodes of slot-facing pins beside their drivers
     - 43 / 47
     - strips 2 and 3
   * - Regions released before the tree
     - 81 / 89
     - strips 2 and 3
   * - Deskew units fenced to their strips
     - 29 / 24
     - strips 1 to 3, at stripes
   * - Metal5 tracks half a pitch off the rails
     - 11 / 6
     - strips 1 and 2, at stripes
   * - Diodes of lane-driven inputs beside the driving pin
     - 31 / 51
     - die edge beside lane 0, strips
   * - No cells in the band above the SRAM rows
     - 44 / 49
     - strips 1 to 3, at stripes
   * - Metal3 reserve 0.2 in place of 0.5
     - 3 / 1
     - strip 2, at a stripe

Three later changes followed. The bus plan's measurement showed the 27 ring
nets between lanes carrying 33 mm of wire for 1.6 mm of path: a diode whose
driver was a lane stood at the driving lane's origin, its south-west corner,
and not at the driving pin. It now stands at the pin. Repair buffers of lane
0's strip were legalized into the band above the SRAM rows and reached the
strip down the 4.8 um gap at the west die edge; that band is now a placement
blockage, as the slot above the lanes already was. The rest lay on the strips'
TopMetal1 stripe columns, where the rails' via stacks block Metal3 and Metal5
at every row. The router counts those blockages, and its Metal3 reserve of
0.5 for detailed-route run time came on top; the detailed route of this top
takes 5 s, so the reserve is now 0.2. Two tries that did not help are kept
out: a fixed number of congestion rounds in place of the early end changed
nothing (9, 9, 6), and halving the strips' Metal5 to push the long buses over
the SRAM rows raised the overflow to 214 tracks, because most strip nets have
their ends in the strip.

Once the lane's views changed (hold repair in both modes, below), the same
flow ended 30 tracks over, all in strips 2 and 3 between x = 1,296 and 1,936
um. Two more tries on a copy of the flow did not close it and were not kept:
a strip 15 um taller, taken from the band above the SRAM rows so that the die
stayed the same, left 17 tracks, now in strip 3; and TopMetal1 stripes at
twice the pitch, with half the via stacks, left 10. In both the overflow sat
on the remaining stripe columns near the strips' east end, where the read
data, status and command buses of all lanes converge on the east part. The
plan sends those buses over the SRAM rows on Metal5, where 89% of the tracks
are free, and the router keeps them in the strips; a route guide or a
non-default rule that moves them up is the next thing to try.

Single runs moved by tens of tracks for small changes of the netlist, so
only the large steps above are meaningful. Strip use is 63% on Metal3 and
57% on Metal5, and Metal5 over the SRAM rows is at 19%.

Open items
----------

- The global route still ends with 1 track of overflow against the adjusted
  capacity, in strip 2 at a TopMetal1 stripe column (x = 1332 um). The
  detailed router closes it with no violation. ``route: FAIL`` in the stage's
  log reports it, and the stage does not stop.
- Fast-corner hold into SRAM address pins is 0.087 ns after extraction here
  and 0.076 ns at sign-off, below the 0.1 ns aimed at on estimated wires. A
  margin of 0.13 ns gave 0.084 ns, so only a repair on extracted wires will
  raise it.
- The extraction rules have one corner, so ``final.spef`` serves both corners.
- The antenna diodes go in whatever the lane abstract states. The kit's
  stricter antenna deck, the static drop, DRC and LVS of the GDS were not
  run.
- The lane's views are timing models. Flat timing across the lane boundary
  was not run here.
