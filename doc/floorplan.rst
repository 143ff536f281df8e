Floorplan
=========

The receive core is laid out along its data flow, from the sample pins on
the south edge through the lanes and the deskew SRAMs to the link pins at
the south-east corner. The lane partition is sized first, and the top's
outline follows from the lane's and the SRAMs' sizes.

Release 3.1
-----------

Release 3.1 keeps release 3.0's outlines, pin positions, macro places and
spare groups, and its lane's scripts. Its lane's cells come to 53.01% of the core (``make
check-targets``), down from 53.86%, with 186 fewer cells from synthesis
(9,370). The lane's ``sample_in`` budget is 2.0 to
5.5 ns from the mean arrival, and the symbol and scan outputs have a minimum
output delay of -0.1 ns (``constraints/cdr_lane_func.sdc``), because flat
timing of release 3.0's layout measured the top's share of the samples at
5.165 ns and hold shares down to -0.053 ns. With them every budget holds in
all four placements (``make flat-timing``).

The top's scripts differ from release 3.0's in three points:

- Each lane's sample latches hang on a branch that the flow builds itself
  (``flow/cdr_rx/sample_clock.tcl``): a ``sg13g2_buf_16`` root beside the
  ``core_clk`` port, a trunk of ``sg13g2_inv_16`` along the south band with
  segments of at most 700 um and an even number of repeaters (two to lanes
  0, 1 and 2, none to lane 3), an ``sg13g2_inv_16`` driver at the centre of
  the lane's leaves, and one ``sg13g2_inv_4`` leaf for each eight latches in
  the order of their x. The trunks route on Metal5. The gates see the edge
  0.200 to 0.305 ns after the port at the fast corner, lane 0 last.
- Each sample bit gets two ``sg13g2_dlygate4sd3_1`` behind its port buffer
  before the tree's repair, and the sample paths are held out of the repair
  at the tree and at global routing; the ECO's repair on the extracted wires
  reaches them (``runs/cdr_3_1_samples.rst``). The top holds 384 delay cells
  on its sample inputs.
- Where sizing the heads of the top's own branches leaves the lanes' mean
  off the top's registers by more than 25 ps, the balance also sizes the
  cells that the heads drive, each of which moves fewer registers
  (``flow/cdr_rx/lane_clock.tcl``).

Release 3.0
-----------

Release 3.0 keeps release 2.0's outlines, pin positions, macro places and
spare groups, and builds both levels at 6.667 ns. These points differ:

- The top's south band holds a latch for each sample pin under its lane,
  with two delay cells ahead of most of them and four clock branches from
  the ``core_clk`` port, one a lane, each with a root buffer beside the port
  (:doc:`spec`, Sample capture). The band keeps room for them at its 20 um.
- The lane's cells come to 53.86% of its core (``make check-targets``), up
  from 52.99%: the gain selects and synthesis at 6.667 ns added about
  4,000 um2, giving back setup slack above 0.25 ns after the global route
  recovered about 1,100 um2 of it, and the 5.5 ns budget of ``scan_in[3:0]``
  took about 400 um2 back.
- The lane's sample budget is 2.0 to 5.0 ns from the mean arrival, and its
  ``scan_in[3:0]`` budget 5.5 ns (``constraints/cdr_lane_func.sdc``).

Release 2.0
-----------

Release 2.0 builds both levels again from ``rtl/`` through every stage. The
sections after this one derive the floorplan as release 1.0 built it, with
the figures of its runs. These points differ in release 2.0:

- The lane keeps its outline of 491.52 x 778.68 um. Its cell area comes to
  52.99% of the core (``make check-targets`` in the whole sign-off run of
  commit ``7cf6fc0``). The goal of 360,000 um2 is
  missed (``runs/cdr_2_0_area.rst``).
- The top's south band is 20 um, five rows, which hold the samples' port
  buffers and hold cells at under a third of their area. The die is 2964.00
  x 1185.60 um (3,514,118 um2), with the lanes at y 22.68 um and the SRAM
  rows at y 821.36 and 1038.33 um (``2_1_floorplan.log``).
- Tie cells are shared: after the last global placement the pins of each
  tie cell type are taken in a serpentine over rows 20 um high and grouped,
  at most 8 pins within 60 um of the group's first pin, each group with one
  tie cell at its centre in its first pin's placement region
  (``flow/common/ties.tcl``). The tie nets are then held to the end. The
  lane's 1,658 reset pins take about 260 tie-highs, in place of one tie-high
  behind 283 buffers. The top's register resets take about 360, and the
  SRAMs' tied pins and the lanes' ``lane_id`` pins keep a tie cell each,
  because shared nets along the SRAMs' pin edges overflowed the global route
  and the lanes' pins take antenna diodes.
- Spare groups are placed at the floorplan (``flow/common/spares.tcl``): 9
  in the lane on a 3 x 3 grid and 12 in the top on a 6 x 2 grid, each of
  ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``, ``sg13g2_a21oi_1``,
  ``sg13g2_mux2_1`` and a clocked ``sg13g2_sdfrbpq_1``, with tie-lows on the
  inputs and a tie-high on the flop's reset. A group stands in the free
  stretch of a row nearest its grid point, FIRM and held, and no chain takes
  its flop.
- The lane's budgets for ``sample_in`` and ``scan_out[3:0]`` are 5.7 and 4.0
  ns, against 5.2 and 3.4 ns. The 2.0 top took 5.403 and 3.569 ns of them
  (``make flat-timing``), because the samples' hold delay chains and the
  scan link from lane 0 are longer than in release 1.0, while the flat paths
  kept 0.97 ns of setup slack. With the new budgets the shares are 5.275 and
  3.710 ns on the final layouts.
- The top's global route keeps 0.1 of Metal3's tracks and 0.05 of Metal5's in
  reserve, against 0.2 and 0.15 before, because the 1.0 ns transition bound
  repeats the west strips' buses through lane 3's strip
  (``runs/cdr_rx_2_0_route.rst``).
- After the tree is built, and again after detailed routing on the extracted
  wires, each lane is balanced against the top's registers at both corners,
  for both clocks (``flow/cdr_rx/lane_clock.tcl``): a lane that comes early
  takes a smaller leaf on its clock pin, and where the lanes come late on the
  whole, the heads of the top's own branches are sized. The tree builder
  balances at one corner, and the top's registers, behind small delay buffers
  and long wires, came 94 ps after the lanes' at the slow corner. That moved
  the port budgets' reference by 72 ps between hierarchical and flat timing.
  In shift mode the lane allows its ``core_clk`` pin to lag its ``ring_clk``
  pin by up to 0.45 ns (``constraints/cdr_lane_shift.sdc``), and the top's
  flow checks the lag. The tree's cells are named, since the builder once
  kept to buffers alone and came 0.3 to 0.5 ns later
  (``runs/cdr_rx_2_0_hier.rst``).
- The top's placements keep none of the placer's own repairs. At an overflow
  of 0.28, before the cells had spread, these had bought about 42,000 um2 of
  buffers over the two placements (``runs/cdr_rx_2_0_hier.rst``).

.. image:: figures/cdr_lane_routed.png
   :width: 240

The picture shows the routed lane of release 2.0, the layout of commit
``7cf6fc0`` (``make figures``): the sample pins on the south edge, and the
ring, control, scan and symbol pins on the north edge.

Lane partition
--------------

The lane ``cdr_lane`` is a rectangle of 1:1.6 (width:height) whose data flow
runs from the sample pins on the south edge to the symbol pins on the north
edge. Its size follows from the synthesized cell area, so that the routed
partition holds its standard cells at 52% of the core area. Unless a row says
otherwise, the figures below come from the lane's flow on the frozen RTL with
``EB_DEPTH`` at 64 (logs in ``build/cdr_lane/logs``). The sign-off figures are
those of commit ``de64c1d`` in ``runs/cdr_lane_route.rst``.

Outline
~~~~~~~

Synthesis gives the cell area. Scan, the clock tree and repair then add to it
before the design is routed, and the core is sized for the area after them.

.. list-table:: Cell area from synthesis to routing
   :header-rows: 1

   * - Step
     - Added (um2)
     - Share of synthesis
     - Source
   * - Synthesis, 9,965 cells with 1,645 registers
     - 158,145
     - 100%
     - ``1_synth.log``, ``2_1_floorplan.log``
   * - Scan flop swap, 1,645 flops at 14.52 um2 each
     - 23,885
     - 15.1%
     - library areas
   * - Port buffers and repair at placement
     - 5,871
     - 3.7%
     - ``3_3_place_detail.log`` (187,901 um2 placed)
   * - Clock trees, repair and hold buffers up to routing
     - 7,067
     - 4.5%
     - ``5_3_fill.log`` (194,968 um2 routed)

The growth is therefore 1.23, a little above the 1.22 that the flow uses, so
the routed lane holds its cells at 52.46% of the core rather than 52%. The
lane is register-heavy and each scan flop is 30% larger than the flop it
replaces, so most of the growth comes from the swap. The flow computes the
core as

  core area = synthesized area x 1.22 / 0.52 = 371,000 um2

with the width rounded up to the 0.48 um site and the height to the 3.78 um
row. The die adds 4.8 um on the west and east sides and one row (3.78 um) on
the south and north sides, which keeps the rows on the Metal1 tracks.

.. list-table:: Lane outline
   :header-rows: 1

   * - Item
     - Value
   * - Core
     - 481.92 x 771.12 um (204 rows)
   * - Die
     - 491.52 x 778.68 um, height over width 1.584
   * - Placed utilization
     - 50.6%
   * - Routed utilization, without fill
     - 52.46% (``runs/cdr_lane_route.rst``)

Note that ``EB_DEPTH`` 64 made the lane 29 um wider and 45 um taller than the
462.24 x 733.32 um of the ``EB_DEPTH`` 48 build. The SRAM pair above it
(419.95 um wide, flush with the lane's west edge) therefore leaves 71.57 um of
the lane's north edge facing the gap between pairs, not 42 um. The top's
outline script reads the lane's LEF and follows it.

Pins
~~~~

Every signal pin is at the die edge on the 0.48 um track grid. The pins stage
runs after the power grid, so that it can keep Metal4 pins clear of the
stripes.

.. list-table:: Pin placement (x from the west edge of the lane)
   :header-rows: 1

   * - Ports
     - Edge
     - Position and order
     - Layer
   * - ``sample_in[47:0]``
     - south
     - spread over the middle 90% of the core from 33.60 to 457.92 um (a
       pitch of about 9.03 um), bit 0 at the west end
     - Metal2
   * - ``ring_frame_in``, ``ring_data_in[7:0]``
     - north
     - from 9.60 to 32.64 um at 2.88 um, frame first, then bits 7 to 0
     - Metal2
   * - ``lane_id[1:0]``, ``test_mode``, ``scan_en``, ``scan_in[4]``,
       ``scan_out[4]``
     - north
     - from 39.84 to 54.24 um at 2.88 um, in that order
     - Metal2
   * - ``scan_in[k]``, ``scan_out[k]`` for chains 0 to 3
     - north
     - a pair above the middle of each quarter of the core, ``scan_in[k]`` at
       63.84, 184.32, 304.80 and 425.28 um, ``scan_out[k]`` 2.88 um east of it
     - Metal2
   * - East group (below)
     - north
     - from 453.60 to 489.12 um at 0.96 um
     - Metal2 and Metal4

The ring input bits mirror the output bits, so the top's ring wires between
neighbouring lanes nest without crossing. The static, test and scan pins lie
below the lower SRAM and are reached along the 20 um slot between the lane
and the SRAM.

The east group holds every pin that the top reaches straight through the gap
beside the lower SRAM. From west to east it contains:

#. ``core_clk``, ``core_rst_n``
#. slot 0: ``sym_data[0]`` to ``sym_data[7]``, ``sym_k[0]``, ``sym_err[0]``,
   ``sym_valid[0]``, ``sym_marker[0]``
#. slot 1: ``sym_data[8]`` to ``sym_data[15]``, ``sym_k[1]``, ``sym_err[1]``,
   ``sym_valid[1]``, ``sym_marker[1]``
#. ``sym_lock``
#. ``ring_clk``, ``ring_rst_n``
#. ``ring_data_out[0]`` to ``ring_data_out[7]``, then ``ring_frame_out`` at the
   east end

Neighbours are two tracks (0.96 um) apart and alternate between Metal2 and
Metal4, starting with Metal2 at ``core_clk``. A Metal4 place within one track of a Metal4 stripe takes Metal2
instead, because the stripe would block the wire's way south. The VSS stripe
at 469.3 to 471.5 um moved ``sym_data[11]`` and ``sym_data[13]`` to Metal2
(``2_4_pins.log``). The 38 pins span 35.52 um, and ``ring_frame_out`` is
2.4 um from the east edge, so the group starts 37.92 um from the east edge.
The floorplan check holds it within 42 um of that edge. This is the part that
faced the gap on the 462 um lane, so the group stays beside the gap if the
lane shrinks to that width again.

The clocks enter near the north-east corner, so the clock trees of both
domains start there.

The floorplan check (``make lane-check-floorplan``) reads the placed DEF and
fails unless every rule below holds:

- the east group is on the north edge in the order above, each pin at least
  0.96 um east of the one before, within 42 um of the east edge, and on
  Metal2 and Metal4 only
- the ring inputs are at the west end of the north edge, and every other
  north pin lies west of the east group
- north pins on the same layer are at least 0.96 um apart
- the samples are on the south edge in ascending order from bit 0

``make lane-check-floorplan-bad`` shows that the check refuses
``tests/cases/check_floorplan/square_plain_flop.def`` and a copy of the placed
lane with ``ring_frame_out`` moved to 100.32 um.

Power grid
~~~~~~~~~~

The cells are fed by Metal1 rails (0.44 um) along every row. Metal4 stripes of
2.2 um at a pitch of 50.4 um for each net (offset 12.0 um) cross the rails and
carry the block's ``VDD`` and ``VSS`` pins, so a VDD and a VSS stripe alternate
every 25.2 um. The stripes take 8.7% of the Metal4 tracks. The top joins them
with Metal5 straps, so no layer above Metal4 is used inside the lane. Signals
route on Metal2 to Metal4, and Metal1 is left to the rails and the cells' own
pins.

Placement
~~~~~~~~~

No region or guide is used. In the placed lane the sample registers lie along
the south edge under the sample pins, the pick shifter and the transition vote
sit just north of them, and the loop filter lies south-west, centred at about
(140, 120) um. The gearbox and the comma aligner follow on the east side, at a
height of 90 to 300 um. The elastic buffer fills the north half, from 320 um
to the north edge, with its output registers on its east side between 480 um
and the north edge. The ring node and its register copies sit in the middle of the west
side, centred at about (120, 290) um.

.. list-table:: Placed timing, slow corner, 5% derates, 0.22 ns setup uncertainty, ideal clocks (``3_3_place_detail.log``)
   :header-rows: 1

   * - Check
     - Worst slack (ns)
     - Total negative slack (ns)
   * - Setup
     - +1.16
     - 0
   * - Hold
     - +0.28
     - 0

The worst setup path runs from the core copy of the gain registers
(``u_ring.u_core_config``) into the phase integrator of the loop filter
(``u_filter.phase[17]``, ``3_3_place_detail.timing.rpt``). After the clock
trees and routing the lane still meets setup by 1.27 ns, so the loop filter
needs no guide.

Scan
~~~~

Every flop is swapped for its scan twin (``sg13g2_sdfrbpq_1`` for
``sg13g2_dfrbpq_1``) after the floorplan, with its scan enable on ``scan_en``.
After the first global placement the flops are stitched by location. The
1,404 ``core_clk`` flops are cut into four strips by x (chains 0 to 3), and
the 241 ``ring_clk`` flops form chain 4 (``3_2_scan_stitch.log``). Each strip
is walked south on its west half and back north on its east half, so both
ends of a chain lie near the chain's pins on the north edge. A flop whose
data come from the other clock receives a crossing, and no chain ends on one.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0 to 3
     - ``core_clk``
     - 351 each
   * - 4
     - ``ring_clk``
     - 241

Clock trees
~~~~~~~~~~~

``make lane-cts`` builds both clock trees on the placed lane and repairs the
result. The kit's fanout limit of 8 binds the clock nets too, the gated ones
included, so every leaf cluster holds at most 8 sinks. A skew bound of 0.15 ns
keeps the tree builder from trading skew for slack. ``scan_en`` gets its
buffer tree from repair under the same limit. The stage stops if any net of
the two clock trees or of the ``scan_en`` tree drives more than 8 pins.

.. list-table:: Lane clock trees, slow corner (``4_1_cts.log``)
   :header-rows: 1

   * - Clock
     - Sinks
     - Tree cells
     - Latency (ns)
     - Skew (ps)
     - Largest slew at a register (ps)
   * - ``core_clk``
     - 1,404
     - 437 buffers and 149 clock gates
     - 0.93 to 0.98
     - 49
     - 101
   * - ``ring_clk``
     - 241
     - 44 buffers
     - 0.58 to 0.60
     - 17
     - 77

``scan_en`` reaches its loads through 751 cells with at most 8 loads a net.

After the trees the stage reads the constraints again, so that the port
budgets count from the mean arrival of the built tree. Repair then covers
both modes at the slow and fast corners, with a setup margin of 0.05 ns and
a hold margin of 0.15 ns. The steps that load both corners and read both
modes are shared with the top in ``flow/common/late.tcl``.

The hold margin is large on purpose. In shift mode both clocks are one tester
clock, so the crossings between ``core_clk`` and ``ring_clk`` are timed for
hold, and the ``core_clk`` tree is deeper than the ``ring_clk`` tree. The
top's trees widen that difference. With hold repaired in functional mode
alone, flat timing of the top failed shift-mode hold by 34 ps on the lane's
``ring_clk`` to ``core_clk`` register copy (``runs/cdr_lane_route.rst``).

.. list-table:: Lane timing after each stage, 5% derates, propagated clocks
   :header-rows: 1

   * - Stage
     - Setup, slow corner (ns)
     - Hold, fast corner (ns)
     - Source
   * - Clock trees and repair
     - +1.36
     - +0.15
     - ``4_1_cts.log``
   * - Global route and repair
     - +1.15
     - +0.15
     - ``5_1_global_route.log``
   * - Filled, extracted by the router
     - +1.27
     - +0.13
     - ``5_3_fill.log``
   * - Sign-off, extracted at maximum and minimum RC
     - +1.269
     - +0.139
     - ``runs/cdr_lane_route.rst``

Shift mode meets setup by more than 17 ns, and its hold slack equals the
functional one at every stage.

Routing
~~~~~~~

``make lane-route`` routes the lane on Metal2 to Metal4. The global router
derates Metal2 by 0.65, because Metal2 holds most of the pin access, and
Metal3 and Metal4 by 0.15. The global route must end without overflow, or
the stage stops, because the detailed route must start from a clean global
route. Repair then runs again on the routed wires in both modes, and antenna
repair adds ``sg13g2_antennanp`` diodes with a 10% margin on the antenna
ratio.

.. list-table:: Lane routing (``5_1_global_route.log``, ``5_2_detail_route.log``)
   :header-rows: 1

   * - Item
     - Result
   * - Global route overflow
     - 695 tracks after the first routes, 0 at the end
   * - Antenna violations
     - 0 after the global route and 0 after the detailed route
   * - Detailed route violations
     - 0
   * - Wire
     - 530,329 um, of which 152,500 um on Metal2, 249,694 um on Metal3 and
       128,134 um on Metal4

Fill and GDS
~~~~~~~~~~~~

The fill stage places filler cells only (``sg13g2_fill_8``, ``_4``, ``_2``
and ``_1``), 17,964 of them (``5_3_fill.log``). Decap cells are left out,
because they break the Metal1 spacing rule next to some cells. The stage then
extracts the layout with the kit's rules, times both modes at both corners and
writes ``final.def``, ``final.v`` and ``final.spef``. ``make lane-final`` also
streams ``final.gds`` in KLayout with ``scripts/stream_gds.py``, which merges
in the kit's cells (65 cells in all, ``6_gds.log``).

Views for the top
~~~~~~~~~~~~~~~~~

``make lane-views`` writes the views that the top reads in place of the lane
to ``build/cdr_lane/views``. They come from the filled layout
(``5_3_fill.odb``) and its extracted parasitics (``final.spef``).

.. list-table:: Lane views
   :header-rows: 1

   * - File
     - Content
   * - ``cdr_lane.lef``
     - abstract with the 109 signal pins, ``VDD`` and ``VSS`` pins on the
       Metal4 stripes, and Metal1 to Metal4 closed over the whole die
   * - ``cdr_lane.gds``
     - copy of ``final.gds``, which the top merges into its own GDS
   * - ``cdr_lane_slow.lib``
     - timing at ``slow_1p08V_125C``
   * - ``cdr_lane_typ.lib``
     - timing at ``typ_1p20V_25C``
   * - ``cdr_lane_fast.lib``
     - timing at ``fast_1p32V_m40C``

Each timing view is written in a session of its own with one corner loaded.
With several corners loaded, every view would take the slow corner's
clock-to-output delays and hide hold misses at the top. The views are timed
with a copy of the functional SDC that leaves out the ``set_driving_cell``
line (``cdr_lane_CORNER.sdc`` beside the views), because a driving cell on the
clock ports would be counted into every arc.

The views are timed with propagated clocks on the extracted wires, so each
one carries the lane's clock insertion delay on its clock pins. The top's
tree builder uses it to reach the lane's clock pins early, so that the lane's
registers are clocked near the top's own. The arcs include the lane SDC's 5%
derates.

.. list-table:: Worst slack of each timing view (``4_2_timing_CORNER.log``)
   :header-rows: 1

   * - Corner
     - Setup (ns)
     - Hold (ns)
   * - slow
     - +1.27
     - +0.41
   * - typ
     - +1.76
     - +0.23
   * - fast
     - +1.94
     - +0.13

``make lane-views`` then reads the technology LEF, the abstract and the three
Liberty files in OpenROAD, as the top does, and fails unless every pin and its
direction match the ports of ``rtl/cdr_lane.sv`` (listed by Yosys), the supply
pins are on Metal4, Metal1 to Metal4 are closed, no view begins with the
estimate mark that the placed lane's views carried, and each Liberty file
gives ``core_clk`` and ``ring_clk`` their insertion delay.
``make lane-check-views-bad`` shows that the check refuses a copy of the
abstract in which ``sym_lock`` is an input.

Port budgets
~~~~~~~~~~~~

Every port delay counts from the mean clock arrival at the lane's registers
(``at_mean_arrival`` of the sign-off helper). The budgets were first derived
from the top floorplan. The sample, reset and scan input budgets and the scan
output budget were then raised to the top's share measured in the four
placements, with about 0.2 to 0.4 ns of margin (below).

.. list-table:: Lane port budgets, functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
     - Derivation
   * - ``sample_in``
     - ``core_clk``
     - 5.2
     -
     - the top's 2.7 ns, plus the top's input buffer and the hold delay that
       the pin-referenced timing adds in the south band (measured 4.80 ns)
   * - ``sym_*``
     - ``core_clk``
     -
     - 5.0
     - the strip write register is about 200 um north, so the top keeps 5.0 ns
       for that wire and the lane 2.5 ns for its output register
   * - ``core_rst_n``
     - ``core_clk``
     - 4.8
     -
     - from the top's reset synchronizer in the east part, up to 2 mm of
       buffered wire (measured 4.39 ns)
   * - ``ring_rst_n``
     - ``ring_clk``
     - 20
     -
     - from the top's distribution register
   * - ``ring_*``, ``lane_id``
     - ``ring_clk``
     - 20
     - 20
     - half of the 40 ns period on each side. ``lane_id`` is a strap that only
       the ring node reads, and it takes the same bound
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - ``core_clk``
     - 5.8
     - 3.4
     - the top's 3.0 ns scan port budget and hold delay before lane 0
       (measured 5.58 ns), the wire to the next lane after each lane
       (measured 3.06 ns)
   * - ``scan_in[4]``, ``scan_out[4]``
     - ``ring_clk``
     - 24
     - 20
     - the top's 20 ns and its hold delay (measured 23.55 ns), and as the
       ring ports

Every minimum delay is 0. ``scan_en`` and ``test_mode`` are held at 0 by case
analysis. Paths between ``core_clk`` and ``ring_clk`` are bounded to 7.5 ns,
without clock latency, and have no hold check.

In shift mode both clock ports carry a 40 ns clock, ``scan_en`` and
``test_mode`` are 1, and ``scan_in`` and ``scan_out`` have 14 ns of input and
10 ns of output delay on the clock of their chain (measured 13.55 ns before
lane 0). The functional ports keep their
functional budgets. Every input is driven by ``sg13g2_buf_4`` and every output
drives 10 fF in both modes. The sign-off configuration takes the same budgets,
and ``make lane-early`` holds the SDC to them on the placed DEF.

Budgets in the placed lanes
^^^^^^^^^^^^^^^^^^^^^^^^^^^

A budget holds only if the top keeps its share in all four placements.
``make flat-timing`` measures that share on the flat design, for every lane
instance, every budget of the lane's sign-off configuration, both modes and
both corners. For an input, the top's share is the arrival at the lane cell
behind the pin, less the mean clock arrival at that lane's own registers. The
latest arrival is compared with the maximum input delay and the earliest with
the minimum. For an output, the share is the delay from the lane cell that
drives the pin to the capturing register, with that register's setup or hold
time, less the capturing clock's offset from the lane's mean arrival. Where
lanes are chained, the capturing register is in the next lane, so an output's
share also holds that lane's own input path. Uncertainty and pessimism
removal are left out on both sides, as the lane's own run counts them.

The check fails where a share is over its maximum or under its minimum, where
a slack is negative, and where a group has no timed path. Only a group whose
pins are all tied at the top (``lane_id``) is listed without figures. You
find every lane, mode and corner in ``build/checks/flat/budgets.rpt``, and the
record of the run in ``runs/flat_timing.rst``.

The table gives the worst lane of each group. Latest shares and setup slack
are those of the slow corner, earliest shares and hold slack those of the fast
corner. They come from ``make flat-timing`` in the run of ``make signoff``'s
steps on a clean clone of commit ``058c30b``, on both levels' signed-off
layouts (lane ``final.def`` md5 ``d0aff6e4``, top ``final.def`` md5
``4746c025``).

.. list-table:: Top's share of the lane budgets in the four placements, functional mode
   :header-rows: 1

   * - Ports
     - Budget (ns)
     - Latest share (ns)
     - Earliest share (ns)
     - Setup slack (ns)
     - Hold slack (ns)
     - Result

   * - ``sample_in``
     - 5.2
     - 4.893 (lane 1)
     - 0.556 (lane 2)
     - 1.347 (lane 1)
     - 0.853 (lane 2)
     - within

   * - ``sym_*``
     - 5
     - 1.394 (lane 0)
     - 0.093 (lane 2)
     - 5.059 (lane 0)
     - 0.293 (lane 2)
     - within

   * - ``core_rst_n``
     - 4.8
     - 2.655 (lane 0)
     - 0.573 (lane 2)
     - 3.788 (lane 0)
     - 0.771 (lane 2)
     - within

   * - ``ring_rst_n``
     - 20
     - 2.163 (lane 0)
     - 0.177 (lane 3)
     - 36.537 (lane 0)
     - 0.417 (lane 3)
     - within

   * - ``ring_data_in``
     - 20
     - 3.558 (lane 0)
     - 0.285 (lane 3)
     - 34.320 (lane 0)
     - 0.540 (lane 3)
     - within

   * - ``ring_frame_in``
     - 20
     - 1.450 (lane 0)
     - 0.344 (lane 3)
     - 36.013 (lane 0)
     - 0.509 (lane 3)
     - within

   * - ``lane_id``
     - 20
     -
     -
     -
     -
     - tied at the top, no path

   * - ``ring_data_out``
     - 20
     - 2.133 (lane 0)
     - 0.202 (lane 3)
     - 36.289 (lane 0)
     - 0.540 (lane 2)
     - within

   * - ``ring_frame_out``
     - 20
     - 2.262 (lane 0)
     - 0.176 (lane 2)
     - 36.293 (lane 1)
     - 0.509 (lane 2)
     - within

   * - ``scan_in[3:0]``
     - 5.8
     - 5.281 (lane 0)
     - 0.263 (lane 3)
     - 0.987 (lane 0)
     - 0.561 (lane 3)
     - within

   * - ``scan_out[3:0]``
     - 3.4
     - 2.515 (lane 2)
     - 0.070 (lane 3)
     - 4.011 (lane 2)
     - 0.273 (lane 3)
     - within

   * - ``scan_in[4]``
     - 24
     - 23.190 (lane 0)
     - 0.596 (lane 1)
     - 15.611 (lane 0)
     - 0.812 (lane 1)
     - within

   * - ``scan_out[4]``
     - 20
     - 2.728 (lane 2)
     - 0.269 (lane 0)
     - 35.485 (lane 2)
     - 0.736 (lane 3)
     - within

In shift mode the shares are the same, apart from the chains' own budgets:
``scan_in`` reaches 13.190 ns on lane 0 against 14 ns and ``scan_out`` 2.728 ns
on lane 2 against 10 ns.

The first run of the check, on the layouts of ``f0b928e``, found five groups
over their budgets although every slack was positive, because the lanes had
been signed off against budgets that the top's layout did not keep.
``sample_in`` carries the top's input buffer and the hold delay in front of
each lane, three buffers of about 0.63 ns on ``sample_in[12]`` of lane 0 (see
``runs/cdr_rx_route.rst``, "Sample hold delay"). ``core_rst_n`` ran through 15
buffers and inverters from the top's reset synchronizer to lane 1. The input
delays of the top's ``scan_in[0]`` (3.0 ns) and ``scan_in[4]`` (20 ns) ports
already equalled lane 0's budgets, and ``scan_out[0]`` of lane 2 fed lane 3 59
ps over. The budgets in the table above were raised to those shares with
margin, and the lane was rebuilt and signed off against them
(``runs/flat_timing.rst``).

Top
---

The top ``cdr_rx`` is laid out along its data flow. Samples enter on the south
edge and climb straight into the four lanes, which stand side by side along
that edge. Each lane's symbols continue north into the interface strip of its
SRAM pair, the deskew read data and status run east along the band to the
east part of the die, and the link output leaves again on the south edge at
its east end. The register ring and the test and reset pins are on the north
edge.

The outline is computed from the lane's LEF and the SRAM's LEF by
``flow/cdr_rx/outline.tcl``, so it follows the lane whenever its abstract
changes. The figures below are those of the layout of commit ``f0b928e``,
built against the routed lane's views in ``build/cdr_lane/views`` (lane
abstract of 491.52 x 778.68 um), with the logs in ``build/cdr_rx/logs`` and
the run record in ``runs/cdr_rx_route.rst``. Sizes that follow from the
lane's LEF move with it.

Outline
~~~~~~~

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
     - 80.00
     - the pair's write and read registers, pin access and the buses of the
       lanes west of it
   * - Upper SRAM (R0)
     - 136.97
     - SRAM LEF
   * - North band
     - 10.60
     - 10 um, rounded up so that the height is a multiple of 0.96 um; the
       north pins stand over the east part

The stack gives a die of 3012.00 x 1204.80 um (3.63 mm2). The height is a
multiple of 0.96 um so that the width, 2.5 times the height, lands on the
0.48 um site grid. The core is inset by 4.8 um at the east and west edges and
by 7.56 um (two rows) at the north and south edges.

Lanes and channels
~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~

Placement is guided by six regions and three kinds of blockage. Cells are
assigned to a region by their unit's instance path, which synthesis keeps in
every cell name. The cell counts come from ``3_1_place_global.log``.

.. list-table::
   :header-rows: 1

   * - Area
     - Kind
     - Holds or keeps out
   * - East part, from the east edge of lane 3 and from the bottom of the
       lower SRAM row to the core's north edge
     - region
     - ``u_align``, ``u_order``, ``u_ring_root``, both reset synchronizers and
       the reset distribution registers (5,274 cells)
   * - Link pins, 20 um beyond each end of the pin row and 50 um high
     - region
     - ``u_order.link_*``, the output register (168 cells)
   * - Strip of each pair, the pair's width between the two SRAM rows
     - region, one for each lane
     - the deskew unit of that lane's SRAMs (950 or 953 cells)
   * - Slot above the lanes, lane 0 to lane 3
     - blockage
     - all cells
   * - Channels between lanes
     - blockage
     - all cells
   * - Band above the upper SRAM row, lane 0 to lane 3, up to the die's
       north edge
     - blockage
     - all cells

Without the east region the placer pulls the alignment control's per-lane
status registers into the strips, whose Metal2 and Metal3 then overflow.
Without the slot blockage the strips' write registers and the repeaters of the
east-west buses settle in the slot and take the buses into its 20 um. A cell
in the band above the SRAM rows reaches the strips only around the SRAMs,
which block Metal2 to Metal4. Repair buffers placed there drew their wires
down the 4.8 um gap at the die's west edge, which overflowed.

Each deskew unit is fenced to the strip of its own pair. The floorplan finds
the unit from the SRAMs over each lane, not by name. The gaps between pairs
stay outside the fences, because the buses to the east part turn there. Left
free, the placer pulled the pointer, fill and sequence logic of lanes 0 and 1
into the strips of lanes 2 and 3. At x = 1400 um, 70 of the 157 strip routes
came from lane 0's unit and 33 from lane 1's, and with the fences 5 and 18
(``runs/cdr_rx_route.rst``).

The regions bind placement only. The clock tree stage releases them before it
builds the trees, because clock, hold and repair buffers join no region and
the legalizer would keep them out of the east part and the strips. With the
regions kept, the leaf buffers of the east part's registers stood 300 um away
below the band.

Layers
~~~~~~

Top signals use Metal2 to Metal5, and Metal1 carries only the rails and the
cells' own pins. The lanes and the SRAMs block Metal1 to Metal4, so over them
the top routes on Metal5 alone, which runs east-west. TopMetal1 and TopMetal2
carry power only.

The floorplan lays the tracks of Metal1 to Metal5 on the cells' 0.48 um site
and 0.42 um pin pitch, in place of the platform's own. Metal5 runs half a
pitch (0.21 um) off the rails. The rails' via stack under each TopMetal1
stripe has a 0.62 um Metal5 pad, which then blocks two Metal5 tracks instead
of three.

The global router derates Metal2 by 0.65, Metal3 by 0.2 and Metal4 and Metal5
by 0.15. Metal2 holds the cells' pin access. Metal5 carries the long buses
over the SRAM rows and the lanes, so it keeps almost all of its tracks. Over
one SRAM row Metal5 offers 326 tracks at the 0.42 um pitch.

The strips carry their own deskew unit's wiring and the buses of every lane
west of them on Metal2 to Metal5, and nothing runs north-south over an SRAM,
so a strip's tracks are the top's scarcest. The strips therefore hold no via
stack of the rails (see the power grid below), and a strip is 80 um high. The
global route then ends with no overflow, also after small changes of the
netlist (``runs/cdr_rx_overflow.rst``).

Pins
~~~~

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
~~~~~~~~~~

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

The rails' via stacks between the two SRAMs of each pair are removed once the
grid is built, because their pads took the strips' Metal3 and Metal5 tracks.
A strip's rails run on through the gaps between the pairs and into the east
part, where the stacks stay, so each strip is fed from both ends. The west
end of lane 0's strip has no gap beside it and keeps the stacks of its first
two stripes (``strip_feed_end``, 80 um).

``VDD!`` and ``VDDARRAY!`` both join VDD and ``VSS!`` joins VSS. The static
drop budget is 1.5% for each level and 3% for each rail. The lane's and the
top's drops add up to 0.54% on VDD and 0.53% on VSS, of which the top's own
are 0.50% and 0.50% at commit ``a90c5a4`` (``make check-ir-share``,
``README.rst``).

Tie cells
~~~~~~~~~

Synthesis leaves one tie cell for each constant, with chains of buffers behind
it where the constant enters a kept unit. The floorplan removes those buffers
(176 in the current netlist) and gives every tied pin a tie cell of its own,
because the single net that holds each flop's ``RESET_B`` high would otherwise
span the die. This makes 2,719 tie cells (``2_1_floorplan.log``). The tie
nets are then held while placement repairs, so that they keep their cells
inside the regions.

Scan
~~~~

Every flop of the top is swapped for its scan twin after the floorplan, under
the same name. The RTL already chains each scan path through lanes 0 to 3,
and after global placement the top's own segment is stitched in between lane 3
and the port:

  ``scan_in[k]`` -> ``u_lane0.scan_in[k]`` -> ``u_lane0.scan_out[k]`` ->
  ``u_lane1.scan_in[k]`` -> ... -> ``u_lane3.scan_out[k]`` -> top segment ->
  ``scan_out[k]``

The top's segment comes last so that every lane input keeps the connection
that the RTL gives it. Equivalence of the layout with the RTL then compares
the lanes' scan inputs as they are, and only the top's scan ports are
rewired. Chains 0 to 3 hold the ``core_clk`` flops, split by x from the east,
and chain 4 holds the ``ring_clk`` flops. Each segment is ordered by nearest
neighbour from lane 3's scan output of its chain. A flop whose data cone
starts at a flop of the other clock, or at ``core_rst_n`` or ``ring_rst_n``, is
a synchronizer's first stage and is moved off the end of its segment. After
repair the detailed placement stage follows every chain through any buffers
and stops if one is broken, passes the lanes out of order or meets a top flop
before its last lane.

``scan_en`` is left whole at placement and gets its buffer tree in the clock
tree stage.

Clock trees
~~~~~~~~~~~

``make rx-cts`` loads the slow and fast corners and builds the clock trees on
the placed top. It first releases the placement regions and buffers every
switching port, the lane pins included, because the sign-off asks for a
buffer between each port and the logic. The sample buffers stand in the south
band under their lanes.

Both trees are built with leaf clusters of at most 8 sinks and 60 um across.
Wider clusters left slow leaf edges and late SRAM clocks. No clock net gets a
non-default rule. Because the lanes carry their own insertion delay, the tree
builder would put the rule on every level but the leaves (217 nets), and
those trunks crossed the strips, where the global route then overflowed by
about 100 tracks.

The lane's timing views carry its insertion delay, so the tree builder
reaches each lane clock pin early by that much, and the lanes' registers are
clocked near the top's mean. The SRAMs' clock pins are taken off the clock
before the tree is built, because the builder would give them leaf buffers of
their own. Each SRAM is then hung on the nearest leaf of the register tree of
its clock that has room for its two clock pins, so that it is clocked with
the strip registers beside it. A leaf driver of size 1 or 2 is sized up to 4
for it.

.. list-table:: Clock arrival, mean of early and late (``6_final.log``)
   :header-rows: 1

   * - Sinks
     - Slow corner (ns)
     - Fast corner (ns)
   * - ``core_clk`` registers (1,330)
     - 1.382
     - 0.628
   * - ``core_clk`` SRAM clock pins (16)
     - 1.481
     - 0.667
   * - ``core_clk`` lane pins (4)
     - 0.571
     - 0.275
   * - ``ring_clk`` registers (205)
     - 0.995
     - 0.453
   * - ``ring_clk`` lane pins (4)
     - 0.554
     - 0.260

The slowest clock edge at a top register is 93 ps at the slow corner.
``runs/cdr_rx_route.rst`` gives the spread of each group.

The functional constraints hold ``scan_en`` and ``test_mode`` by case
analysis, which keeps repair off their nets. The stage therefore lifts the
case while repair builds the ``scan_en`` buffer tree, with the tie nets held,
and reads the constraints again afterwards. It stops if any net of the two
clock trees or of the ``scan_en`` tree drives more than 8 pins.

Repair then times the functional, shift and pin modes (below) at both
corners against the built tree (``flow/common/late.tcl``) and repairs setup
and hold with a hold margin of 0.1 ns. Repair moves the clock arrivals a
little, and with them the registers that the port budgets count from, so hold
is repaired once more after the constraints are read again.

The port budgets count from the mean clock arrival, as the sign-off judges
them, but the front end launches its samples from the ``core_clk`` pin. The
top's and the lane's trees delay the capturing clock by 0.68 ns at the fast
corner (``doc/interface.rst``). Every stage from the tree on therefore also
times a pin mode, the functional constraints with the port budgets counted
from the clock ports. In that mode repair adds the hold delay that the sample
inputs need, in the south band between the sample pins and the lanes. It
added 650 hold buffers on the sample, scan and ring inputs
(``runs/cdr_rx_route.rst``).

.. list-table:: Top timing after extraction by the router (``6_final.log``)
   :header-rows: 1

   * - Mode
     - Setup, slow corner (ns)
     - Hold, fast corner (ns)
   * - Functional
     - +0.779
     - +0.085
   * - Shift
     - +14.422
     - +0.085
   * - Pin
     - +1.061
     - +0.085
   * - Sign-off, extracted at maximum and minimum RC
       (``runs/cdr_rx_route.rst``)
     - +0.530
     - +0.083

Routing
~~~~~~~

``make rx-groute`` runs after the clock tree. It first places an
``sg13g2_antennanp`` diode beside each lane input and beside each gate that a
lane output drives, 392 in all (``5_1_global_route.log``). The router judges
a lane pin by the antenna values of the abstract alone, and a lane output
reaches its gates only through the top's metal. The diode of an input on the
lane's south edge stands a row and the 2 um halo below the lane, and that of
a north input 2 um above the lane's north edge. Where the north pin faces the
slot under an SRAM, the diode stands at the net's driver instead, and where
that driver is a lane, at the driving pin. Placed above the lane, such a
diode was legalized into the strip and drew its net down the die edge beside
lane 0. Placed at the driving lane's origin, it drew the ring nets through
the channels (``runs/bus_plan.rst``).

The global route is then run with the layer adjustments above. Overflow
against the adjusted capacity is reported as ``route: FAIL`` in its log.
Repair runs again on the routed wires in all three modes, and antenna repair
adds diodes with a 10% margin on the antenna ratio. The stage also writes the
route guides, the worst path through each macro interface, the layer use in
the strips and the band, and the fullest gcell edges of the strips
(``reports/5_1_global_route.*``).

``make rx-route`` runs the detailed route on Metal2 to Metal5 and checks the
antennas on the routed wires. ``make rx-eco`` then extracts the routed wires,
times all three modes at both corners on them, and repairs the limits, setup
and hold to a hold margin of 0.12 ns (``eco_hold_margin``), above the flow's
0.1 ns because the sign-off's extraction read hold a few picoseconds lower
than the router's. It routes the changed nets, checks the antennas again and
times the result (``reports/5_3_eco_before.timing.rpt`` and
``5_3_eco.timing.rpt``).

.. list-table:: Top routing (``5_1_global_route.log``, ``5_2_detail_route.log``)
   :header-rows: 1

   * - Item
     - Result
   * - Global route overflow
     - 0; the fullest gcell edge of the strips at 100% of its capacity on
       Metal3 and Metal5, 122 edges over 90% (commit ``a90c5a4``)
   * - Antenna violations
     - 0 after the global route and 0 after the detailed route
   * - Detailed route violations
     - 0
   * - Wire
     - 1,095,400 um (sign-off figure at ``a90c5a4``)

``runs/cdr_rx_route.rst`` and ``runs/cdr_rx_overflow.rst`` trace the
overflow to its causes, the fixes and the tries that did not close it.

Fill and GDS
~~~~~~~~~~~~

``make rx-final`` places filler cells only (``sg13g2_fill_1``, ``_2``, ``_4``
and ``_8``), because the kit's decap cells break rule M1.b beside the rails.
The routed top holds them in every free site (``5_4_fill.log``). The stage then
extracts the routed wires with the kit's one set of rules, which serves both
corners, times all three modes at both corners, and checks the routing and
the antennas again (0 and 0 in ``6_final.log``). It writes ``final.def``,
``final.v`` without the filler cells and ``final.spef``, and draws
``final.png``.

``make rx-gds`` streams ``final.gds`` in KLayout with
``scripts/stream_gds.py``. It merges in the kit's cells, the SRAM's layout and
the lane's GDS from the views folder, so the file holds the whole receive core
(246 cells, ``7_gds.log``).

Running the flow
~~~~~~~~~~~~~~~~

The stages are Tcl scripts in ``flow/cdr_rx`` run by the router, with their
settings in ``flow/cdr_rx/config.tcl``. The stages from the clock tree on
share the steps of ``flow/common/late.tcl`` with the lane, and read the lane's
fast view and the shift constraints too. ``flow/cdr_rx.mk`` holds the targets,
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
   * - ``rx-cts``
     - port buffers, both clock trees, SRAM clocks, ``scan_en`` tree, repair
     - ``4_1_cts.odb``, ``reports/4_1_cts.*``
   * - ``rx-groute``
     - after ``rx-cts``, the lane diodes, one global route, repair, antenna
       repair, timing and the strip and band report
     - ``5_1_global_route.odb``, ``.guide``, ``reports/5_1_global_route.*``
   * - ``rx-route``
     - detailed route and antenna check
     - ``5_2_detail_route.odb``
   * - ``rx-eco``
     - extraction, repair on the extracted wires, routing of the changes
     - ``5_3_eco.odb``, ``reports/5_3_eco*``
   * - ``rx-final``
     - fill, extraction, timing, routing and antenna checks, picture of the
       routed top
     - ``5_4_fill.odb``, ``6_final.odb``, ``final.def``, ``final.v``,
       ``final.spef``, ``final.png``
   * - ``rx-gds``
     - the GDS with the lanes' and the SRAMs' layouts merged in
     - ``final.gds``
   * - ``rx-early``
     - the sign-off's early checks on ``3_place.def``
     - ``build/signoff/cdr_rx.early``
   * - ``rx-picture``
     - pictures of the placement and of the overflow left by the global route
     - ``3_place.png``, ``5_1_global_route.png``

The targets that span both levels are in the top ``Makefile`` and
``scripts/bus_plan.mk``.

.. list-table::
   :header-rows: 1

   * - Target
     - Does
     - Writes
   * - ``signoff``
     - builds the lane's views and the top's GDS, then runs the sign-off of
       both levels and the project's own checks, and fails at the end if any
       step failed
     - each step's own reports
   * - ``handoff``
     - collects the lane's LEF, Liberty views and GDS, both levels'
       netlists and SPEF, the SDC of each mode and the top's GDS
     - ``build/handoff``
   * - ``bus-plan``
     - measures the long buses on ``final.def`` as it stands, without
       building it
     - ``build/cdr_rx/reports/bus_plan.rpt``

Each stage saves its database and runs again only when the content of one of
its inputs changes, so you can change a stage's script and rerun from that
stage. The lane views are read from ``RX_LANE_VIEWS`` (default
``build/cdr_lane/views``) and are never built from here. A missing view stops
the stage that reads it. To run the top against other views, give
``RX_LANE_VIEWS=FOLDER`` on the make command line. ``rx-early`` then passes
the folder to the sign-off as its ``lane_views`` variable.

Floorplan check
~~~~~~~~~~~~~~~

The floorplan check (``make rx-check-floorplan``) reads the placed DEF and
fails unless the outline, lanes, channels, SRAM pairs, keep-outs, pin edges
and orders, layers and scan chains meet the specification's targets.
``make rx-check-floorplan-bad`` shows that it refuses copies of the placed top
with lane 0's lower SRAM turned R0, two sample pins exchanged, and chain 4
taken out of lane order.

Release 1.1 ECO
---------------

Release 1.1 changes both levels by a functional ECO on their routed 1.0
databases (``runs/cdr_lane_eco.rst``, ``runs/cdr_rx_eco_functional.rst``).
The outline, pins, placement of every 1.0 cell and the clock trees stay as
they are. The new logic is placed in free sites near its cone, with every
1.0 cell locked, and routed incrementally. Its new flops are scan flops in
the nearest chain of their clock: the lane's chain 1 grows from 351 to 361
flops, and the top's chains take the 108 new registers of the lead check.

Spare cells
~~~~~~~~~~~

The ECO adds spare cells for later metal-only changes. They stand in groups
on a grid over the core, each group at the 1.0 cell nearest its grid point so
that it lies among the logic and off the SRAMs and lanes. A group holds one
each of ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``,
``sg13g2_a21oi_1`` and ``sg13g2_mux2_1``, one ``sg13g2_dfrbpq_1`` and two
``sg13g2_tielo`` cells that hold every input low. The gates and the tie nets
are ``dont_touch``, so that repair leaves them alone. The flop is left free,
because a ``dont_touch`` flop stops the clock tree builder.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Groups
     - Cells
   * - Lane
     - 3 columns by 3 rows
     - 9
     - 72
   * - Top
     - 6 columns by 2 rows
     - 12
     - 96

Spare cells are named ``spare_ROW_COLUMN_*``. They are not part of the
function: the sign-off's frozen check lists them among the ECO's exceptions,
and the cell counts of the function in ``README.rst`` leave them out.

Release 1.2 spares
~~~~~~~~~~~~~~~~~~

.. image:: figures/cdr_lane_mo_routed.png
   :width: 240

The picture shows the routed lane of release 1.2 (``make lane-mo-picture``),
which release 1.3 keeps.

Release 1.2 builds ``LANE_STICKY`` bit 3 in the lane from these spares alone,
by rewiring their pins on the routed 1.1 lane (``flow/cdr_lane_mo/gates.tcl``).
No cell is added, removed, moved or resized, and only Metal1 to Metal4 and
their vias change. The three new registers each take the flop of one group,
with that group's ``sg13g2_mux2_1`` ahead of its D input as the scan
multiplexer, so each forms a scan flop and joins the chain of the nearest scan
flop on its clock. Each flop's ``RESET_B`` goes to the nearest high net of the
design's own flops, and the reset is built in the gates.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells used
     - Function
   * - 0_1
     - flop, mux2, nor2, a21oi, nand2
     - ``events_collected[3]`` and its next state, and the snapshot set of
       bit 3
   * - 1_1
     - flop, mux2, nor2, nand2, a21oi, inv
     - ``held_idle_restart``, the write decode of address 0x08 and the read
       of bit 3
   * - 1_2
     - mux2
     - the load enable of ``held_idle_restart``
   * - 1_0
     - flop, mux2, nor2, inv, nand2, a21oi
     - ``sticky[3]`` with its clear and ring reset

The lane used 18 of its 54 spare gates and flops. Groups 0_0, 0_2, 2_0, 2_1 and
2_2 are untouched, group 0_1 keeps its inverter and group 1_2 keeps all but its
multiplexer: 6 flops, 5 multiplexers, 6 each of ``nand2``, ``nor2`` and
``a21oi`` and 7 inverters remain. The top's 96 spares are all free.

The ECO showed two shortages that the next change of the base layers should
mend:

- Every flop in a group needs its group's multiplexer for scan, so a group
  that holds a new register has no multiplexer left for logic, and the enable
  of ``held_idle_restart`` had to come from group 1_2, 150 um away. Each group
  should hold a scan flop (``sg13g2_sdfrbpq_1``) in place of the plain flop,
  and keep its multiplexer for logic.
- The gated clocks of the held status have the fanout limit of 8 loads on
  every leaf, so the held copy could not join them and runs on the free clock
  with a multiplexer that holds it. A gated register of the status should
  leave room for one more load, or a group should hold a spare clock gate
  (``sg13g2_slgcp_1``).
- The reset pins had to be tied high from the design's own tie nets. Each
  group should hold a ``sg13g2_tiehi`` beside its ``sg13g2_tielo``.


Release 1.3 spares
~~~~~~~~~~~~~~~~~~

The functional ECO of release 1.3 changes the top's base layers, so each of
the top's 12 groups gains the two cells that the list above asks for, a
``sg13g2_sdfrbpq_1`` and a ``sg13g2_tiehi`` (``flow/common/spares.tcl``).
They stand in free sites beside the group's first cell, placed with every
start cell locked, so no cell moved. The group's two tie-low nets already
carry 8 loads each, so the tie-high holds every input of the new flop: its
reset is inactive, its clock is still, and its scan enable and scan data
are high. The scan tracer takes a scan flop whose scan enable and data both
come from a tie cell as a spare, so the 12 new flops join no chain.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Cells in each group
     - Cells
   * - Lane (release 1.2 layout)
     - 9
     - 8, as in release 1.1
     - 72, 18 of them used
   * - Top
     - 12
     - ``nand2``, ``nor2``, ``inv``, ``a21oi``, ``mux2``, ``dfrbpq``,
       ``sdfrbpq``, two ``tielo`` and ``tiehi``
     - 120, all free

The 1.3 ECO takes no spare gate. A new gate may take a spare of its own kind
within 60 um of its planned place, and the nearest group (1_4) lies 134 to
139 um from the new gates beside the alignment control. In a trial at a
reach of 150 um, four gates of group 1_4 took over an inverter, a ``nor2``,
a ``nand2`` and an ``a21oi`` of the new logic, and the sign-off's worst
setup slack fell from +0.625 ns to +0.357 ns on the decision's reset path,
which then ran to the group and back (both runs with the repair's setup
target at 0.8 ns, see ``runs/cdr_rx_seq.rst``).

The lane's groups are unchanged, so the first two shortages above still
hold in the lane, and the gated clocks have no room at either level.
