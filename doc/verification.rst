Verification
============

The design is verified against :doc:`spec` and :doc:`interface` at three
levels: the reference model, which fixes the loop gains and the buffer
figures, unit tests of single blocks written with their RTL, and the
top-level testbench, written from the specification alone and run by the
sign-off command on both levels. The lane is tested where it stands, inside
the top.

Testbench runs
--------------

The testbench in ``tb/`` drives ``cdr_rx`` from its own 8b/10b transmitter
and 4x sampler model, reads and writes the registers over the ring, and
checks every valid output symbol against the sent stream. Its runs and what
each checks are listed in ``tb/README.rst``. You run them through the
sign-off command, which judges release 3.0 with the configurations
``signoff/cdr_rx.toml`` and ``signoff/cdr_lane.toml``::

  make bench-rx
  make bench-lane

The bench entries of the two levels are listed in ``designs/cdr_rx.json``
and ``designs/cdr_lane.json``. The bench runs at 7.5 ns, and the power
check's workload at the constraints' 6.667 ns. Six of the locked bench's
runs fail at 6.667 ns on releases 2.0 to 3.1 alike, because their register
transactions cross the 25 MHz ring and the bench counts them in core cycles;
``make bench-150`` runs every entry at 6.667 ns and fails while they do
(``runs/cdr_3_0_bench.rst``). The loop at the 150 MHz line is checked by
``make grade150-model grade150-loop`` (``runs/grade150_line.rst``).

Releases 1.1 to 1.3 added runs of their own, which ``tests/eco.mk``,
``tests/mo.mk`` and ``tests/seq.mk`` keep, and release 3.1 the tests of
``tests/lock_rules.mk``, which ``make ci`` and ``make signoff`` both run. Every one of them takes the
sources of the checkout in place (``rtl/``, ``tb/`` and ``tests/``). A run
that must refuse an earlier release needs that release's RTL with the
current tests. ``tests/releases.mk`` builds it in a copy of the sources by
taking the later releases' RTL changes back with the patches of
``tests/releases/``, as ``tb/README.rst`` describes. ``make signoff`` runs every target below except ``eco-mutants``,
``mo-mutants`` and ``seq-mutants``. ``make ci`` runs ``eco-lead``,
``eco-tests-bad``, ``mo-idle``, ``mo-lead``, ``mo-tests-bad``, ``seq-runs``
and ``seq-tests-bad``.

Release 1.1 added the runs ``loss_slow`` and ``loss_fast``, which stop one
lane for 1,000, 10,000 and 100,000 cycles in mid-traffic at both line
extremes and check the reacquisition bound, the held and restarted frequency
and the other lanes' symbols. The sign-off bench chains them after
``corrupt`` and ``drops``, and ``make eco-loss`` runs them alone. ``make
eco-lead`` runs the latency test with leads of 464 to 1,000 symbols and
judges every alignment decision against the lead as written. ``make
eco-review`` runs the five cases of the release 1.1 design review, and
``make eco-reset`` the ring reset run. ``make eco-tests-bad`` shows that
these runs refuse release 1.0, the lead limit of 468, a ring reset that ends
a cycle early and four deliberate test bugs. ``make eco-mutants`` shows that
the 12 faults of the new logic (``tests/faults/eco_*.patch`` without the
test bugs) are caught.

Release 1.2 added ``idle_restart``, bit 3 of ``LANE_STICKY``. Every bench run
starts in a process of its own, because the simulator compiles a process as
one function, and with every run called from one process that function took
most of the bench's build time. The runs that read ``LANE_STICKY`` bit 3
reach the design through its ports only:

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``idle_300``, ``idle_10000``
     - a loss on one lane in mid-traffic sets bit 3 on that lane only,
       ``lock_lost`` as specified, no symbol error on the other lanes
   * - ``idle_200``
     - a loss shorter than 256 words never sets bit 3
   * - ``idle_264``
     - four losses of 264 cycles each set bit 3
   * - ``idle_exact``
     - holds of 255, 256 and 257 words from each line level (review row 29)
   * - ``idle_clear``, ``idle_clear_return``
     - a clear during the loss is followed by a new set, a clear after it is
       not, and one just after the return can be (review row 30)
   * - ``idle_clear_same_cycle``
     - clears at every ring phase of two snapshot periods: those that land
       with a snapshot leave bit 3 set
   * - ``idle_ring_reset``, ``idle_core_reset``
     - a ring reset around the end of a loss (review row 31) and during it, a
       core reset alone during a loss
   * - ``idle_frozen``
     - a frozen loop still restarts and sets bit 3 (review row 32)

``make mo-idle`` runs them with seeds 1 and 2. ``make mo-lead`` runs the
latency test at leads of 470, 480, 490 and 496 symbols, which passes on an
alignment with no symbol error and no read meeting a write or on a refusal
with ``deskew_overflow`` and nothing valid. ``make mo-tests-bad`` shows that
the idle runs that need bit 3 refuse release 1.1 and that eleven deliberate
test bugs and two bad lead cases are refused. ``make mo-mutants`` shows that
the seven faults of the new logic are caught.

Release 1.3 pairs the sequence numbers in the alignment search. The bench
changes one lane's sequence number where the line sends it, to one below,
one above, two above or 128 away, and its scoreboard checks every valid
symbol against the symbols as sent for that lane and position. Each run
changes a number in the search after power-up and then restarts the
alignment, with and without a changed number at each lane's first, second
and third marker of the search and at the marker after the one aligned on:

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``seq_row25``
     - skews of 0, 100, 50 and 20 symbols (design review row 25), including
       lane 1's second marker two above (row 33)
   * - ``seq_lead464``
     - lane 2 leading by 464 symbols, the others 4 symbols apart so that
       the last writer is fixed (row 26)
   * - ``seq_lag464``
     - lane 1 lagging by 464 symbols
   * - ``seq_interval``
     - lane 1 leading by 506 to 516 symbols is refused at every marker

Every case must give no symbol of a wrong lane or position as valid, no
``deskew_overflow``, exactly one alignment start, alignment on the frame
that the specification's decision table gives, at most two markers later
than the clean restart (three for a number two above), and the first output
within 4,900 cycles of the reset or 3,700 of the restart. ``make seq-runs``
runs them with every change (``+every_change``) and as the sign-off bench
chains them. ``make seq-tests-bad`` shows that they and the lead decisions
of ``lead464`` refuse release 1.2 and that eight deliberate test bugs are
refused. ``make seq-mutants`` shows that six faults of the pairing are
caught. ``make seq-earlier-runs`` runs the bench runs of releases 1.0 to 1.2
other than the idle runs, the four-state check, the latency and lead runs,
the refused acquisition and latency runs, the alignment unit test, 32 runs
from random start states and the long fill run on the merged sources.

Three earlier checks follow the new bounds of release 1.3: the acquisition
bound (3,600 and 2,400 cycles), the slips of ``lane_loss``, which realign
one frame later, and the latency test's mirror of the lead decision, which
waits for a pending number and expects no answer while a lane is not
paired. The lead runs judge a refusal from the ports. The bench reads
``TOP_STICKY`` over the ring about every 200 cycles, clears a set
``deskew_overflow`` bit by writing 1, reads it again, and judges every
marker interval. A lane within 464 symbols must never show the bit, a lane
leading by 497 or more must show it at every marker, and a refused lead
must give nothing valid on ``link_valid`` and no alignment start in
``ALIGN_STARTS``. The test's check of each decision against the lead as
written, which reads the strips inside the design, stays beside it, because
only it tells the two outcomes allowed between 465 and 496 symbols apart.

Faults in the sign-off configurations
-------------------------------------

The sign-off configurations list the faults of releases 1.1 to 1.3 as
``[[fault]]`` rows. Each row plants a patch of ``tests/faults/`` and names
the target that must refuse it with a given message.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Faults
     - Target
   * - ``signoff/cdr_lane.toml``
     - 3 of the release 1.1 lane (frequency hold, restart, transition flag)
     - ``make eco-loss``
   * - ``signoff/cdr_lane.toml``
     - 7 of the release 1.2 idle restart
     - ``make mo-idle``
   * - ``signoff/cdr_rx.toml``
     - 10 of the release 1.1 alignment
     - ``make eco-lead``
   * - ``signoff/cdr_rx.toml``
     - the lead limit of 468
     - ``make eco-review``
   * - ``signoff/cdr_rx.toml``
     - 6 of the release 1.3 pairing
     - ``make seq-runs``

Two of the alignment faults, ``seq_eco_decide_every_cycle`` and
``seq_eco_entry_unchecked``, are written for the release 1.3 RTL. No
mutation target plants them, so only the top's sign-off shows that they are
caught.

The lead limit of 468 is now refused by one run where it was refused by two.
On the release 1.1 sources both ``loss_lagging`` and ``thresholds_lagging``
refused it. On the merged sources ``loss_lagging`` passes it, because the
sequence pairing of release 1.3 moves the marker at which the search
decides, and the lagging lane's lead reaches the deskew buffer below 468
(``runs/merge_2_0.rst``). ``make eco-review-bad`` therefore holds
``thresholds_lagging`` alone to it. With the limit planted on commit
``159129b``, ``loss_lagging`` passed and ``thresholds_lagging`` failed with
``TOP_STICKY 12 after the restart, deskew_overflow at a lead of 464``.

Releases 2.0 and 1.3 from their commits
---------------------------------------

``make signoff-2.0`` takes the tree of commit ``19515c6`` out of the
repository's history into ``build/release_2.0/tree`` and runs that tree's
``make signoff`` there, with the tree's git commands reading this clone's
repository. ``make measure-2.0-grade150`` then times its layouts at
6.667 ns.


``make signoff-1.3`` takes the tree of commit ``00bc7e7`` out of the
repository's history into ``build/release_1.3/tree``, builds releases 1.0
to 1.3 there and signs release 1.3 off as that commit's ``make signoff``
did. ``make merge-equivalence`` and ``make release-equivalence`` use the
same tree, so a clone without that commit can run none of the three.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - What it shows
   * - Reference model
     - ``make model``
     - loop tracking of SSC and offset with zero bit errors at the
       specified jitter, elastic buffer and deskew fill, throughput, the
       acquisition bound from reset and after a lane's loss
   * - Sequence-number pairing in the model
     - ``make model-seq``, ``make model-seq-bad``
     - the seven patterns of design review rows 25 and 26 and 576 single
       corruptions: no symbol of a wrong interval, no ``deskew_overflow``
       within 464 symbols, the delay within two or three marker intervals;
       refuses release 1.2's rule
   * - Acquisition time
     - ``make bench-rx``, ``make acquisition-bad``
     - every bench run fails when its first aligned output comes later than
       3,600 cycles after a reset or 2,400 after a lane's loss (3,200 and
       2,000 up to release 1.2, 2,200 in release 1.0's bench); refuses a
       ``rate_slow`` line whose first 7 frames carry no marker. The locked
       bench keeps these figures, which lie at or below the specification's
       bounds (4,200 and 2,500 cycles at 7.5 ns, where the bench runs). The
       bounds rest on the model's acquisition study at 0.30 UI pp for each
       grade (:doc:`model`), and no bench run checks them at 6.667 ns
   * - Loop gain selects
     - ``make loop-gain``, ``make loop-gain-bad``
     - the one-hot selects of every shift give the plain shift of every error
       (4,096 cases); refuses selects whose shift loses the sign
   * - Loop filter against release 2.0
     - ``make filter-release-formal``, ``make filter-release-formal-bad``
     - the 3.0 filter's synthesis, its gains decoded as the core copy does,
       proved equal to release 2.0's filter RTL from the reset on by the
       equivalence checker; refuses the sign-losing shift as not equivalent
   * - The 150 MHz line
     - ``make grade150-model``, ``make grade150-loop``, ``make grade150-bad``
     - the model and the RTL at +300 and -300 ppm, 30 and 33 kHz, three SSC
       periods each: no wrong symbol, both latencies; refuses a corrupted
       lane, a short run, an unscaled spread and a 7.5 ns clock
   * - Exact latencies
     - ``make latency-exact``
     - loop 5 cycles and pipeline from 11, as specified; refuses the hold
       latches transparent while the clock is high (a sign-off fault)
   * - Sample delay cells
     - ``make sample-delay``, ``make sample-delay-bad``
     - the delay cells on the sample inputs of both levels beyond the port
       buffers, at most one a bit at the top and none in the lane; fails on
       the current top (listed); refuses a lane with a delay cell planted
   * - Sample delay cells against the listed figure
     - ``make sample-delay-listed``, ``make sample-delay-listed-bad``
     - the top holds no more delay cells on its sample inputs than
       ``signoff/pending`` lists (384); refuses a copy of the top's netlist
       with one more delay cell behind a port buffer
   * - Sample latches' hold from the pin
     - the top's final stage, ``make rx-sample-hold-bad``
     - the latches hold from the ``core_clk`` pin at the fast corner; refuses
       a copy without the delay cells of one latch
   * - The 133.33 MHz grade
     - ``make lane-grade-timing rx-grade-timing``
     - the sign-off's timing checks of both levels and modes at 7.5 ns
   * - Comma search on a line held at one level
     - ``make line-held``, ``make lock-rules-bad``
     - every lane's samples held at 1 and at 0 from power-up, and at 1
       through a core reset alone: the comma aligner never locks, and
       ``LANE_STICKY`` bits 2:0 and ``SYMBOL_ERRORS`` read 0; refuses an
       input register with a reset and a search of the chunk before the
       first, and a live line
   * - Runs of code errors
     - ``make error-run``, ``make lock-rules-bad``
     - runs of 16 comma-free invalid codes, at least 6 of them ending in
       slot 0 with a valid code in slot 1, each drop the lock and set
       ``lock_lost``, and runs of 15 keep it; refuses the limit compared
       after both slots, runs of 15 sent 16 long and too few runs
   * - Held words through a reset of their own side
     - ``make snapshot-stable``, ``make copy-stable``, ``make
       lock-rules-bad``
     - 30 core resets alone near the status handshakes and 32 ring resets
       alone near the copy handshakes: every held word changes only when it
       is loaded under its handshake, and every load on the other side takes
       a whole held value; refuses held words with a reset and too few
       resets inside the handshake windows
   * - Four-state reset check
     - ``make xcheck``, ``make xcheck-bad``
     - no unknown control output or register readback after both resets at
       their minimum length from an unknown state; refuses a design whose
       clock gates stay shut in reset
   * - Unit tests
     - ``tests/unit/*``
     - the 8b/10b decoder over all 1024 codes at both disparities, the loop
       filter's update equations over SSC, the elastic buffer's skip rules,
       the ring registers under resets of either side, deskew and alignment
       with skew, skip differences and a stopped lane
   * - Lane floorplan and scan targets
     - ``make lane-check-floorplan``, ``make lane-check-floorplan-bad``
     - outline, utilization, pin sides and order, layers, chains
   * - Lane views against the RTL
     - ``make lane-check-views-bad``
     - every pin and direction of the abstract and timing views
   * - Equivalence of the placed lane
     - ``make lane-equivalence``
     - the placed netlist against the RTL with scan held off
   * - Merged RTL against release 1.3 (release 2.0's proof, run by ``make
       signoff-2.0`` in its tree)
     - ``make merge-equivalence``, ``make merge-equivalence-bad``
     - each level's synthesis of the merged RTL by the release 1.3 scripts,
       in a copy of the release tree, proved equal register by register to
       the release 1.3 synthesis; refuses each level's netlist with the
       inputs of two registers swapped
   * - Release 2.0 synthesis against the release 1.3 RTL (release 2.0's
       proof, run by ``make signoff-2.0`` in its tree; the 3.0 top with its
       latches is not equal to the 1.3 RTL register by register)
     - ``make release-equivalence``, ``make release-equivalence-bad``
     - the top's synthesized netlist, the lane a black box, proved equal to
       the release 1.3 RTL of the release tree; refuses a top whose status
       station ignores the fill
   * - Release 2.0 elastic buffer against release 1.3's
     - ``make eb-release-formal``, ``make eb-release-formal-bad``
     - every output and register of both buffers equal from the first reset
       on with ``scan_en`` low, by k-induction on a miter (``tests/formal/``);
       refuses a copy that drops the second write. It stands in for ``make
       release-equivalence-lane``, the lane's netlist against the release 1.3
       RTL, which ends without an answer and is listed as a miss
   * - Latency
     - ``make latency``, ``make latency-bad``
     - loop latency of 5 cycles on every lane and pipeline latency without
       residence of 11 to 13 cycles, against bounds of 6 and 16, over 14,000
       aligned cycles at each end of the line's range with every output symbol
       checked, no symbol error and no elastic or deskew overflow; refuses a
       flipped sample bit, a line 8,000 ppm off and a skew of 495 symbols
   * - Deskew fill over 2,000 marker intervals
     - ``make long-fill``
     - every lane's fill at every marker within its lead plus 32 (measured
       at most lead plus 9), ``FILL_OVER`` never set, and each lane's skip
       counters against the skips seen at the output; passes on the merged
       sources, failed its skip check on the benches of 1.0 to 1.2 (design
       review row 1)
   * - Power-up from random start states
     - ``make random-start``
     - the reset runs and the workload from eight random start states each
   * - Mutation check
     - ``make mutants-rx mutants-lane``
     - the sign-off command's mutants, caught by the bench runs
   * - Coverage
     - ``make coverage-rx coverage-lane``
     - the sign-off command's line and branch coverage of the bench runs
   * - Scan shift
     - ``make scan-shift-lane scan-shift-rx``, ``make scan-shift-bad``
     - every chain of the final netlists, traced and then shifted in the
       simulator with a random pattern, gives the pattern back after exactly
       its length, also after one capture cycle; spare scan flops with their
       scan enable and data on tie cells are left out and counted; refuses a
       lane netlist with one flop left off chain 2 and a top whose spare scan
       flop has its scan enable on a live net (``make scan-shift-spare-bad``)
   * - Outline, utilization and channels
     - ``make check-targets``, ``make check-targets-bad``
     - the lane's height over width within 5% of 1.6 and its utilization
       (cells without fill over the core) within 2 points of 52%, the top's
       width over height within 5% of 2.5, and every channel between
       neighbouring lanes at most 40 um; refuses a taller lane, a lane with
       wider rows, a square top and a top with ``u_lane3`` moved 30 um east
   * - Static drop across the levels
     - ``make check-ir-share``, ``make check-ir-share-bad``
     - the sign-off's drop on VDD and VSS at each level within its 1.5% share,
       and lane plus top at most 3% on each rail; refuses a lane drop over its
       share and a missing top report
   * - Flat timing
     - ``make flat-timing``, ``make flat-timing-bad``
     - setup and hold across both levels in both modes at the slow and fast
       corners on extracted parasitics, with the worst paths through each
       lane's sample, symbol and ring pins, and the top's share of every lane
       port budget in each of the four placements; refuses a run without
       parasitics, one with a 1 ns ``core_clk``, a symbol budget cut to 0.5 ns
       and a budget on the unconnected ``test_mode``
   * - Hierarchical against flat timing
     - ``make hier-flat``, ``make hier-flat-bad``
     - each lane port group timed with the lane's views and flat, both modes
       and corners, each mode with its own views from release 1.2 on, within
       50 ps, written as a table (``runs/hier_flat.rst``); stops without the
       views and with a view of another cell, and refuses a shift view written
       from the router's nominal extraction
   * - Balance of the lanes' clock pins
     - the top's flow (``4_1_cts``, ``5_3_eco``, ``6_final``), ``make
       rx-lane-clock-bad``
     - the lanes' mean register arrival within 0.05 ns of the top's at both
       corners for both clocks, and each lane's ``core_clk`` pin at most
       0.45 ns after its ``ring_clk`` pin, on the final wires; the view reader
       refuses a view without the least insertion arc, one without a rise
       table and one whose templates run over a load, and the check fails
       with both bounds at zero
   * - Antenna rules, stricter variant of the kit's deck
     - ``make antenna-strict``, ``make antenna-strict-bad``
     - no violation of the kit's antenna ratios in the lane's GDS and in the
       top's, which holds the lanes and the SRAMs as cells, when a net counts
       as protected only by a diode above the kit's minimum size
       (``runs/antenna_strict.rst``); refuses a report with one violation,
       one without the Metal2 ratio rule and a missing report, and ``make
       antenna-strict-control`` fails a copy of the top without its antenna
       diodes. It runs outside CI and ``make signoff``

Flat timing
-----------

The flat run links the top's routed netlist with the lane's, reads the top's
SPEF and the lane's SPEF under each of ``u_lane0`` to ``u_lane3``, and times
the top's SDC with propagated clocks. Netlists and parasitics come from each
level's sign-off run. Every mode and corner is run twice. The first run takes
the port budgets from the mean clock arrival, as the sign-off does, and fails
on any negative slack. The second counts the sample and link delays from the
``core_clk`` pin itself, which gives the figures of :doc:`interface`. It fails
only on setup. Its hold slack on each sample bus is the front end's figure:
where it is negative, the front end must hold its samples that long after its
clock edge.

No SDC limits the slew of the clock paths, so no clock slew check applies. The
run fails if such a limit is added, until the check judges it.

To try the checks before the top is routed, give ``CHECKS_STAGE=3_place``. The
outline check then reads the placed DEFs, and the flat run uses the placed
netlists with estimated parasitics and always ends in a failure.

