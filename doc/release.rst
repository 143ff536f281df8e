Releases
========

Release 3.1
-----------

Release 3.1 mends three faults of release 3.0's RTL and lays out both levels
again in the same outlines, with the same ports, pin orders and positions and
the same constraints but for the lane's port budgets. Its testbench is
release 3.0's, locked, and the project's own tests of the three rules run
beside it.

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit
``10acf1f`` ended SIGNOFF PASS at both levels, and every project step passed
but the count of delay cells on the top's sample inputs (384, two a bit,
against one a bit), which stays open. Release 3.1 is therefore not signed off
(``runs/make_signoff.rst``).

What changed and why
~~~~~~~~~~~~~~~~~~~~


- The comma search sees only bits of the line. The lane's input register has
  no reset and loads the line during a reset, and code slot 0, which reads
  the chunk before it, is searched only once that chunk came from the line.
  A line held at 1 from power-up had locked on zeros of the reset value beside
  its first ones and then set ``lock_lost`` with 17 symbol errors
  (``make line-held``).
- The run of code errors is compared with its limit after each slot. A run
  of 16 whose last error sat in slot 0 with a valid code in slot 1 had kept
  the lock (``make error-run``).
- The status that the lanes and the root hold for the ring side, and the
  register sets that the ring side holds for the core side, have no reset
  and change only when loaded under their handshake. A core reset alone had
  cleared the held status while the ring side could be loading it
  (``make snapshot-stable copy-stable``).
- The lane's budgets take the top's shares measured on release 3.0's layout:
  ``sample_in`` up to 5.5 ns, and a minimum output delay of -0.1 ns on the
  symbol and scan outputs, so the lane keeps 0.1 ns of hold there. The top's
  share had passed three of them in release 3.0's flat timing.
- The acquisition bounds are restated for each grade from the model's study
  at the accepted 0.30 UI pp (:doc:`spec`, Acquisition time), since a legal
  line took 3,835 cycles against the 3,600 stated before.
- The top's flow builds each lane's sample latch branch itself and puts two
  delay cells on each sample bit before the tree's repair, so the top holds
  384 delay cells on its sample inputs, two on every bit, and every lane's
  latches see their gate no later than in release 3.0
  (``runs/cdr_3_1_samples.rst``). ``make sample-delay-listed`` holds the
  count at the figure that ``signoff/pending`` lists.
- The top's synthesis proof holds its reset for one tick of each clock, which
  lets the proof decide its bad case (``tools/README.rst``).
- The design review table gains rows 83 to 85, and the specification and the
  interface close six gaps that a reader had to guess (``runs/cdr_3_1_rtl.rst``,
  ``runs/acquisition_3_1.rst``).

Release 3.0
-----------

Release 3.0 is a faster grade of the same block: a 1.8 Gb/s line on a
``core_clk`` of 150 MHz (6.667 ns), with the same 48 samples a lane per
cycle, the same ports, pin orders and positions and the same outlines as
release 2.0. One netlist and one layout serve both grades: the design is
constrained and signed off at 6.667 ns, and the same layouts are timed at
7.5 ns in both modes. Its testbench is release 2.0's, locked. Release 2.0 is
rebuilt and signed off from the tree of its release commit by
``make signoff-2.0``.

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit
``da54426`` ended SIGNOFF PASS at both levels. Two project steps failed: the
flat timing found three of the lanes' budgets passed by the top's share
while every flat slack meets, and the proof of the top's synthesis gave no
answer on its bad case with two gate enables swapped. With the sample delay
target open as well, release 3.0 is not signed off (``runs/make_signoff.rst``).

What changed and why
~~~~~~~~~~~~~~~~~~~~

Release 2.0's layouts timed at 6.667 ns missed setup on six path classes
(:doc:`spec`, Speed grades). Each was fixed at its cause, and no fix adds a
register stage, so the loop latency stays 5 cycles and the pipeline latency
11 to 13 (``make latency-exact``).

- The samples: each sample pin has a latch in the top's south band,
  transparent while ``core_clk`` is low, on a branch of its own from the
  ``core_clk`` port, one branch a lane (``cdr_sample_hold``,
  ``flow/cdr_rx/sample_clock.tcl``). The lanes take each word half a cycle
  after the edge, so they need no hold delay cells, where each had 48, and
  the lane's sample budget went from 5.7 ns to between 2.0 and 5.0 ns from
  the mean arrival. The top keeps two delay cells on most sample bits against
  the pin, 407 in all against 744, and the target of one a bit stays open
  (``runs/cdr_3_0_samples.rst``).
- The loop gains: the core side holds each of the three gains as one-hot
  selects, decoded when a configuration copy lands, so the integrators shift
  by two levels of AND-OR gates, where five levels of multiplexers on the
  configured shifts were the longest paths into the frequency integrator
  (``cdr_loop_gain_pkg``). The 3.0 filter is proved equal to 2.0's
  (``make filter-release-formal``).
- The gearbox hands the comma aligner its chunk count as a thermometer.
- The functional scan inputs give the tester 2.0 ns at the top instead of
  3.0 ns, and the lane's ``scan_in[3:0]`` 5.5 ns instead of 5.8 ns, which
  the top's wires and hold delays to lane 0 take 3.4 ns of.
- The lane's global-route repair gives back the setup slack above 0.25 ns as
  area, which brought its cells from 54.06% to 53.76% of its core, inside the
  52% band (53.86% after the scan budget below).
- The sign-off's bench runs at 7.5 ns and its power workload at 6.667 ns: six
  of the locked bench's runs fail at 6.667 ns on release 2.0 as on 3.0,
  because their register transactions cross the 25 MHz ring and the bench
  counts them in core cycles (``runs/cdr_3_0_bench.rst``, ``make
  bench-150``). The loop at the 150 MHz line is checked by the project's own
  runs (``make grade150-model grade150-loop``).
- Review findings 70 to 82 (:doc:`design_review`) added a latch model to the
  long fill run, the check of the latches' hold from the pin, the exact
  latency check and the filter proof, and corrected the documents.

Release 2.0
-----------

Release 2.0 takes the changes of releases 1.1 to 1.3 into ``rtl/``,
``tb/`` and ``tests/`` and builds both levels again from the RTL through
every stage, to recover power and area where the release 1.3 sign-off shows
them spent. Its testbench is release 1.3's, locked. The top's ports and pin
orders stay as they were, and every target of the requirements stands.
``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit
``db10239`` passed every project check, and both sign-offs failed on their
rows of ``signoff/pending`` alone: the lane on its die area goal of
360,000 um2 (382,738 um2 after three attempts, ``runs/cdr_2_0_area.rst``),
the top on the lane's level. Release 2.0 is therefore not signed off
(``runs/make_signoff.rst``). The stricter variant of the kit's antenna deck
found no violation at either level (``runs/antenna_strict.rst``).

What changed and why
~~~~~~~~~~~~~~~~~~~~

- The merge: ``rtl/`` is the release 1.3 RTL, proved equal at both levels to
  the release 1.3 synthesis (``make merge-equivalence``,
  ``runs/merge_2_0.rst``), and every run of releases 1.1 to 1.3 runs on it.
  ``make signoff-1.3`` rebuilds and signs off releases 1.0 to 1.3 from the
  tree of commit ``00bc7e7``. The ECO flows and patches left the branch.
- Synthesis puts groups of 4 to 8 registers that share a load enable behind
  a test-enabled clock gate, with its test enable on ``scan_en``, and builds
  at high effort (lane 1,234 of 1,658 registers behind a gate, top 501
  before the station change).
- Two RTL changes leave every register's value as it was: the alignment
  control's status station and entry fields load only when their inputs
  differ (212 more gated registers, proved equal to the release 1.3 RTL by
  ``make release-equivalence``), and an elastic buffer entry sees its write
  data only when it is written, so the write buses no longer toggle the
  other entries' flops (the lane's power fell from 10.46 to 8.94 mW).
- Tie cells are shared, at most 8 pins within 60 um, in place of one tie cell
  per pin at the top and a buffer tree behind one tie cell in the lane.
- Spare groups, each with a scan flop and a tie-high, are placed from the
  floorplan at both levels.
- Every SDC bounds data transitions at 1.0 ns, and both sign-off
  configurations hold ``max_slew_ns`` at 1.0.
- The top's south band is 20 um, which brings the top to 2964.00 x 1185.60
  um. The lane keeps its outline: its goal of 360,000 um2 needs a smaller
  elastic buffer, which the locked bench refuses (``runs/cdr_2_0_area.rst``).
- The top's shift mode is timed in the sign-off with the lanes' shift-mode
  views (``signoff/cdr_rx_shift.toml``).
- Each lane's ``core_clk`` and ``ring_clk`` pins are balanced against the
  top's registers at both corners, once at the tree and once on the
  extracted wires, by sizing the pin's leaf and the heads of the top's own
  branches (``flow/cdr_rx/lane_clock.tcl``). Without it the top's registers
  came 94 ps after the lanes' at the slow corner and the hierarchical
  comparison missed its 50 ps bound (``runs/cdr_rx_2_0_hier.rst``). In shift
  mode the lane allows its ``core_clk`` pin 0.45 ns of lag behind its
  ``ring_clk`` pin.
- The top's global placements keep none of the placer's own repairs, which
  had added about 4,600 repeaters for the slews of an overflowing placement:
  the top's cells fell from 16,852 to 14,055 and from 244,919 to 222,366 um2.
- Two faults found in review were fixed before sign-off: two deskew SRAMs were
  clocked through inferred gates, and the step that moves the gates' test
  enables could pass a netlist it had not parsed (:doc:`design_review`,
  rows 38 to 54).

Release 1.3
-----------

Release 1.3 is a functional ECO of the top on the released 1.2 layouts, with
the 1.2 lane unchanged. The alignment search now decides a marker only while
every lane's two marker records are one sequence number apart, so that a
single corrupted sequence number can no longer align a lane one interval off
or set ``deskew_overflow`` for a lane within the accepted skew (design review
rows 25 and 26). The RTL change is the patch ``eco/seq/cdr_rx.patch``, which
``make seq-source`` applies after the patches of 1.1 and 1.2 to a copy in
``build/seq/source``. ``make signoff SIGNOFF_FLAGS=--release`` on a clean
clone of commit ``2a93a15`` built releases 1.0 to 1.3, ended SIGNOFF PASS at
both 1.3 levels and passed every project check (``runs/make_signoff.rst``).
``signoff run --release`` passed on both 1.3 configurations in the project's
checkout with the lock compared. The commits after ``2a93a15`` change
documents only.

What changed and why
~~~~~~~~~~~~~~~~~~~~

- A wrong sequence number on one lane during the search could align that
  lane one interval off, and the link layer took up to 2,896 symbols of a
  wrong frame as valid before ``miss_limit`` bad intervals dropped the
  alignment. For the bridge this is silent data corruption. The search now
  needs every lane paired, and a single corrupted number breaks both pairs
  that hold it, so every decision rests on true numbers (:doc:`spec`,
  Alignment). The reference model shows the fault on release 1.2 and its
  absence on 1.3 in the seven patterns of rows 25 and 26 and in 576 single
  corruptions (``make model-seq``).
- The pairing costs one marker interval of acquisition against release 1.2.
  A corrupted number delays the first aligned output by at most two
  intervals, or three for a number two above on the lane that writes last.
  :doc:`spec` (Acquisition time) gives the bounds as release 3.1 restated
  them.
- The changed specification was worked through by a reviewer who had no part
  in it, which gave rows 33 to 37 of :doc:`design_review`, among them the
  third marker lost to a number two above; each is corrected and covered.
- The ECO copies the changed decision cones into the routed 1.2 top, adds
  two scan flops in the ``core_clk`` chain and a scan flop and a tie-high to
  each of the top's 12 spare groups, and moves no cell
  (``runs/cdr_rx_seq.rst``, :doc:`floorplan`, Release 1.3 spares). Its
  repair buffers the slow stages of the worst setup paths, so the top's
  worst setup slack rises from +0.395 ns to +0.728 ns.
- The lane's timing views are written for each mode, and the hierarchical
  comparison times each mode of the top with that mode's views
  (``runs/hier_flat.rst``). The sign-off command takes one Liberty per corner
  for a block, so its own shift-mode timing of the top still reads the
  functional views.
- The bench checks every valid symbol against the sent stream by lane and
  position, and its registers run averages 16 frequency reads, which catches
  a loop-filter mutant that the later acquisition let pass. The long fill run
  passes on the 1.3 bench, whose scoreboard keeps the first frame's skip
  record (it failed on every earlier bench).
- The latency test's lead runs judge a refusal from the ports, the
  ``deskew_overflow`` status read and cleared over the ring at every marker
  interval and ``link_valid``, where release 1.2 counted a signal inside the
  design.
- CI judges release 1.3 and runs the sequence runs and their bad cases:
  463 s on a clean clone of ``6d3fb42`` with an empty home folder and
  nothing else running.
- The lane's metal-only ECO counts its rerouted nets as the sign-off does
  (50), and the idle runs go with two seeds.

Figures of the ECO
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Top
   * - Cells added, removed, moved, resized
     - 222, 30, 0, 0
   * - Spares added, used
     - 24, 0
   * - Setup, hold at sign-off (ns)
     - +0.728, +0.139
   * - Power (mW)
     - 71.62
   * - Static drop
     - 0.64%
   * - Mutants caught (30, 20)
     - 26, 16

What stays open
~~~~~~~~~~~~~~~

- The sign-off command's shift-mode timing of the top uses the lane's
  functional views, since a block's Liberty is given per corner and not per
  mode; ``make hier-flat`` holds each mode to flat timing within 50 ps with
  its own views.
- The lane's spare groups still lack scan flops and tie-high cells, and the
  gated clocks at both levels have no room for a new load.
- ``make long-fill`` fails its skip-counter check on the benches of 1.0 to
  1.2, a fault of those benches' record buffer.
- The bench changes a sequence number at one point of the frame after each
  restart; other points of the frame are met only in the search after
  power-up.
- The kit's stricter antenna deck was not run.
- The top's mutation survivors are those of 1.1 (:doc:`verification`).

Release 1.2
-----------

Release 1.2 is a metal-only ECO of the lane on release 1.1. It adds one
status bit, ``idle_restart`` in bit 3 of ``LANE_STICKY``, which is set when
the loop restarts after 256 words without transitions (:doc:`spec`, Loop
filter, and :doc:`interface`). Bits 2:0, every other register and the
behaviour with transitions present are unchanged. The RTL change is the
patch ``eco/mo/cdr_lane.patch``, which ``make mo-source`` applies after the
patches of 1.1 to a copy in ``build/mo/source``. The reference model reports
the status in its ``restart`` study (:doc:`model`). ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of commit ``4969589`` built
releases 1.0, 1.1 and 1.2, ended SIGNOFF PASS at both 1.2 levels and passed
every project check (``runs/make_signoff.rst``). The commits after it change
documents, the recorded figures and the target that writes the integration
notes' timing.

What changed and why
~~~~~~~~~~~~~~~~~~~~

- The link layer's firmware could not tell a line that went idle, after which
  it retrains the link, from a lane that lost lock under noise, because
  ``lock_lost`` shows both. ``idle_restart`` marks the first. A loss of 257
  words or more always sets it, one of 255 or fewer never does, and a set
  after a clear shows a loss that lasted to within one snapshot interval of
  the set.
- The base layers of the lane were frozen, so the bit is built from the
  spare cells of release 1.1 by rewiring alone (``flow/cdr_lane_mo/``,
  :doc:`floorplan`, Release 1.2 spares). Three spare flops with their
  groups' multiplexers form scan flops in their clocks' chains, their
  asynchronous reset pins are held high, and the synchronous resets are built
  in the gates. 18 of the 54 spare gates and flops were used, in groups 0_1,
  1_0, 1_1 and 1_2.
- The top's layout is that of release 1.1. It is signed off with the 1.2
  lane's views and GDS; its worst setup (+0.395 ns) and hold (+0.139 ns) at
  sign-off are those of release 1.1 to the picosecond, so the new views moved
  no worst path of the top.
- The design review worked the changed specification and found four faults
  in its text (:doc:`design_review`, rows 29 to 32), each corrected and
  covered by a bench run.
- The lead limit is now stated once as bounds at the inputs: alignment up to
  464 symbols, refusal with ``deskew_overflow`` above 496, either outcome
  between (:doc:`spec`, Alignment). Latency-test runs at 470, 480, 490 and
  496 pass on either outcome and fail on anything else.
- The hand-off set carries each level's SPEF of each corner from the
  extraction that writes that corner's Liberty, and a README naming the run
  and layout of every file. The integration notes' pin timing and insertion
  delays are measured on the release layouts by ``make integration-timing``.
- Every bench run starts in a process of its own, which cut the sign-off's
  simulation build from 40 minutes to under one, and with it CI
  (493 s on a clean clone of ``de82e7c`` with nothing else running, against 1,269 s for release 1.1's CI).

Figures of the ECO
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0 (layout of 1.1)
   * - Nets rerouted
     - 50
     - 0
   * - Setup, hold at sign-off (ns)
     - +0.335, +0.143
     - +0.395, +0.139
   * - Power (mW)
     - 10.92
     - 71.87
   * - Static drop
     - 0.04%
     - 0.64%
   * - Mutants caught (30, 20)
     - 27, 19
     - 26, 16

What stays open
~~~~~~~~~~~~~~~

- A wrong sequence number during the search can align a lane one interval
  off until the bad-interval limit drops it, as in 1.0 (review rows 25 and
  26). An idle lane must be squelched by the front end (row 22).
- The top's [frozen] table keeps ports, netlist and clock tree from the 1.1
  netlist only: the sign-off refuses a start that is the final layout itself,
  and the top's DEF is the 1.1 DEF byte for byte. ``make rx-mo-frozen-check``
  holds the DEF, database, netlist and SPEF byte for byte and the GDS cell by
  cell.
- The spare set lacks scan flops, tie-high cells and room on the gated clocks
  (:doc:`floorplan`, Release 1.2 spares).
- The idle runs use one seed. The snapshot cadence of about 6 ``ring_clk``
  cycles is measured in simulation, not specified as a bound.
- The kit's stricter antenna deck was not run.
- The top's mutation survivors are those of 1.1 (:doc:`verification`).

Release 1.1
-----------

Release 1.1 fixes two functional faults of release 1.0 by an ECO on the
released layouts, as a block owner does after hand-off. The 1.0 RTL,
constraints and scripts are unchanged, so ``make`` still builds the 1.0
databases. The RTL and test changes are patches in ``eco/`` that ``make``
applies to a copy in ``build/eco/source``, and the ECO is a scripted stage on
each level's routed 1.0 database (:doc:`floorplan`, section Release 1.1 ECO).
``make signoff`` on a clean clone of commit ``59aa756`` ended SIGNOFF PASS at the lane and passed every project check; the top failed only its record check, because the review's runs had been chained onto the workload run that gives the power. With the workload run alone again in ``1c02459``, the top's whole sign-off on the same clone ended SIGNOFF PASS (``runs/make_signoff.rst``). The release commit adds documents only.

What changed and why
~~~~~~~~~~~~~~~~~~~~

- A lane without transitions for 1,000 cycles or more might not reacquire
  without a core reset, because its frequency integrator went on adding the
  ramp. A word without transitions now holds the loop's integrators, and
  after 256 such words the loop restarts from the centre of the accepted
  rates with no ramp. A lane reacquires after a loss of any length, within
  2,000 cycles of the return (3,200 from reset is unchanged). The loop is
  unchanged while the line has transitions.
- A lane that led by 500 to 511 symbols aligned one marker interval off with
  no ``deskew_overflow``, and reads and writes could meet on one SRAM word.
  Each deskew strip now counts the symbols written after its newest marker,
  and the alignment control refuses a lead above 480 symbols as written,
  once for each marker, with ``deskew_overflow`` set for the leading lanes
  and no slot read.
- The architecture change was reviewed against the requirements and the
  changed specification, which gave findings 20 to 28 of
  :doc:`design_review`. The restart, the limit of 480 and the registered
  decision come from that review.
- The lane's timing views and the top's hand-off models are written from
  each corner's own parasitics, extracted as the sign-off does, with derated
  clock-to-output arcs. Every hierarchical group lies within 50 ps of flat
  timing (``runs/hier_flat.rst``). Release 1.0's views carried no derate in
  those arcs, so its top sign-off timed the lanes' outputs without one;
  1.0's flat timing, which derates every cell, passed on them.
- Spare cells are added at both levels for later metal-only changes.

The ECO's figures
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Lane ``cdr_lane``
     - Top ``cdr_rx``
   * - Cells added (cone gates and new flops, clock buffers, repair, spares)
     - 979 (729, 2, 176, 72)
     - 1,169 (836 and 108 registers, 18, 219, 96)
   * - Cells removed (swept dead gates)
     - 639
     - 31
   * - Cells resized, moved
     - 0, 0
     - 0, 0
   * - Nets rerouted
     - 1,840
     - 1,711
   * - Setup, slow corner, 1.0 and 1.1
     - +0.422 and +0.335 ns
     - +0.955 and +0.395 ns
   * - Hold, fast corner, 1.0 and 1.1
     - +0.144 and +0.144 ns
     - +0.139 and +0.139 ns
   * - Sign-off command
     - SIGNOFF PASS
     - SIGNOFF PASS

The setup, hold and verdicts are from those runs; the change counts are the frozen check's (``runs/cdr_lane_eco.rst``, ``runs/cdr_rx_eco_functional.rst``).

Open in 1.1
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Lead between the two lead bounds of :doc:`spec` (Alignment)
     - aligned or refused, by the lanes' elastic buffer fills
     - the lead is counted after the elastic buffers, whose fills can differ
       by up to 16 symbols, so a lead just above the accepted skew is not
       always refused; a stricter limit refused the accepted skew after a
       lagging lane's loss (review rows 23 and 24)
   * - Wrong sequence number during the search
     - can align one lane an interval off until the bad-interval limit drops
       it, and can set ``deskew_overflow`` for a lane within the skew
     - as in 1.0; a fix costs an interval of acquisition (review rows 25 and
       26)
   * - Idle line with noise
     - the loop can leave its pull-in range
     - the front end must squelch an idle lane (review row 22)
   * - CI time
     - 1,504 s (25.1 minutes) on a clean clone of ``59aa756``, with a whole
       ``make signoff`` running beside it
     - each sign-off run builds its own simulation; the eight lists took 16
       to 25 minutes under that load, and a run alone was not measured, so
       the 20-minute aim is not shown met
   * - Stricter antenna deck
     - not run
     - the kit's deck passes; see :doc:`integration`
   * - Mutation survivors
     - 4 of 30 at the top, 3 of 30 at the lane
     - listed with their reasons in ``runs/mutants.rst``


Release 1.0
-----------

Release 1.0 is the first hand-off of the receive core to chip integration.
It holds the RTL frozen at commit ``85db89d``, the constraints of both modes,
the flow of both levels to GDS with the top's ECO stage, the sign-off
configurations, and the documents. Its layouts are those of commit
``058c30b``, whose whole sign-off passed at both levels on a clean clone; the
release commit adds documents only. You build the hand-off set with
``make signoff`` and then ``make handoff`` from a clean checkout, as
:doc:`integration` describes.

Signed off
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Lane ``cdr_lane``
     - Top ``cdr_rx``
   * - Sign-off command
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup, slow corner
     - +0.422 ns
     - +0.955 ns
   * - Hold, fast corner
     - +0.144 ns
     - +0.139 ns
   * - Power (sign-off, bench activity)
     - 10.7 mW
     - 69.3 mW, the lanes included
   * - Static drop, VDD and VSS
     - 0.04%, 0.04%
     - 0.61%, 0.58%
   * - Die
     - 491.52 x 778.68 um
     - 3012.00 x 1204.80 um

The project's own checks pass on the same layouts: scan shift through every
chain at both levels, the four-state reset check, flat timing in both modes
at both corners (setup +0.660 ns, hold +0.139 ns) with every lane port budget
held in all four placements, the outline and channel check, the drop share,
the latency test (loop 5 cycles, pipeline 11 to 13 cycles, over 14,000
aligned cycles with no symbol error and no overflow), the acquisition bound
and the bus plan (symbol path 11 to 13 cycles against 16). Each has a bad
case that it refuses.

Closed since the first full pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The top's global route ends with no overflow. The strips hold no rail via
  stacks and are 80 um high (``runs/cdr_rx_overflow.rst``).
- The lane's port budgets hold in all four placements, proven by flat timing
  on both levels' extracted parasitics (``runs/flat_timing.rst``).
- Each derate applies once: the lane's views carry the lane's derates and the
  top times the lane cells at 1.0 (``runs/hier_flat.rst``).
- An ECO stage on the extracted wires raises fast-corner hold at the top to
  +0.139 ns (``runs/cdr_rx_eco.rst``).
- The acquisition time is bounded and asserted in every bench run
  (``runs/acquisition.rst``).
- The comma-catch mutant and four survivors have directed tests
  (``runs/mutants.rst``).
- CI runs its three lists side by side: 1,145 s (19.1 minutes) on a clean
  clone of ``fa11731`` with an empty home folder.

Open
~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Hierarchical against flat timing of the lane's outputs
     - up to 0.30 ns better in the views at the slow corner
     - the views are timed on the router's nominal extraction, the flat run
       on the sign-off's maximum RC; the flat run passes
   * - Lead of 500 to 511 symbols between lanes
     - aligned one interval off, no ``deskew_overflow``
     - outside the accepted 464 symbols; the entry check compares slots only
   * - Loss of transitions over 800 cycles
     - one model run in eight on each 33 kHz line not reacquired
     - the frequency integrator goes on adding the ramp; apply a core reset
   * - Stricter antenna deck
     - not run
     - the kit's deck passes; see :doc:`integration`
   * - Extraction corners
     - one set of rules for both corners in the router's extraction
     - the sign-off extracts each corner itself
   * - Mutation survivors
     - 4 of 30 at the top, 3 of 30 at the lane
     - listed with their reasons in ``runs/mutants.rst``
   * - Kit's extra DRC rules and density in the release runs
     - not run by ``signoff run --release``
     - the sign-off command leaves them out for a release of over 10,000
       cells; the whole runs of ``make signoff`` ran its DRC check
