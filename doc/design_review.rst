Design review
=============

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across the
boundary and the corners, the clock and power plans, and the design's own
hazards. Each finding below was shown with a failing case and fixed in the
plan. No target was eased. A second reading of the plan added findings 9 to
11. The architecture change of release 1.1 (rows 18 and 19) was reviewed in
the same way against the requirements and the changed specification, which
gave findings 20 to 28. Release 1.2's changed specification gave findings
29 to 32, and release 1.3's, worked with a corrupted number at each marker of
the search together with losses, resets and register writes, gave findings
33 to 37. The changed clocking, gating and tie cells of release 2.0 were
worked through on the built netlists and layouts (every inferred gate's
enable cone and clock root, each gate with the reset asserted, the scan
shift with each gate's test enable tied low, and each shared tie cell's
pins), which gave findings 38 to 49. Its two RTL changes were then worked
through with reset, power-up, unknown inputs, scan and both writes of a
cycle, which gave findings 50 to 54. The balance of the lanes' clock pins
against the top's registers, added to close the hierarchical comparison, was
worked through on its layout, its sign-off extraction and edited copies of
the lane's views, which gave findings 55 to 69. The sample latches, their
clock branches and the lane's new gain selects and chunk thermometer of
release 3.0 were worked through in a review of their own, apart from their
design, with every edge of the latch in simulation, power-up, scan, both grades and both views of the
samples' timing, the decoded gains' reset, reload and readback, and the
changed constraints and checks, which gave findings 70 to 82. The last column
names the test or run that covers each finding, and its result on the current
design.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Reads at the fixed write cadence never repay a hold. A lane held 2
       slots at a marker keeps those slots in its fill for good. Over the SSC
       sweep a lane gains 0.24 to 0.70 slots an interval, so a deskew buffer
       overflows after 2 to 7 ms, far beyond a 13,500-cycle run.
     - high
     - Reads are paced by data. Each lane that is not held gives up to 2
       symbols a cycle, as many as every such lane has written, so the
       least-filled lane sets the pace and a hold is repaid at once.
     - ``FILL_LIMIT`` and ``FILL_OVER`` check every aligned marker in every
       bench run; the workload run checks each lane's skew readback. The long
       run of 2,000 marker intervals (``make long-fill``): the fill stays
       within the lead plus 9 slots. On the benches of releases 1.0 to 1.2
       the long run fails its skip-counter check, because the scoreboard
       keeps 1,024 frames of records and loses the first frame's after about
       1,045. The release 1.3 bench, merged into ``tb/``, keeps it apart,
       and the run passes.
   * - 2
     - Whole-cycle holds misalign lanes by one symbol. With a 3 against 2
       skip difference both markers can fall in one 2-symbol read, so
       neither lane is held and one trails by a symbol for 512 symbols.
     - high
     - Alignment is per slot. Every lane presents its marker in the same slot
       of the same cycle, the two SRAMs of a lane are read at their own
       addresses, and the slots of a held lane are not valid.
     - Bench run ``test=skip_diff``: skip differences of 3 against 2 at every
       slot and cadence phase, markers and the following symbols checked
       across lanes. Passes, all ten slot and phase cases reached.
   * - 3
     - One damaged marker stalls the other lanes for a whole interval. Lanes
       held until every lane presents its marker fill 510 slots and
       overflow.
     - high
     - Markers are found by count in the lane (finding 9), so a damaged
       K28.3 still yields a marker slot. A hold is bounded by 6 slots, and
       reaching the bound drops the alignment at once.
     - Bench run ``test=corrupt``: K28.3, the sequence symbol and the K28.5
       of one lane corrupted, no overflow, no lost or misaligned symbol, the
       counters read over the ring. Run ``test=drops`` reaches the hold
       bound. Both pass.
   * - 4
     - Clock-gated registers never see the synchronous reset, because every
       gate enable is 0 during reset. Gain copies and counters stay unknown
       and the integrators update with unknown shifts.
     - high
     - Every clock gate is held open while its domain's reset is asserted.
       Core-side copies reset to the ring side's defaults, and the loop stays
       frozen and the outputs not valid until the reload is done.
     - Four-state run in the simulator from an unknown state with both resets
       at their minimum length (``make xcheck``, passes, and ``make
       xcheck-bad``, which refuses a design whose gates stay shut). Bench
       runs of each reset read every counter as the first access after the
       reset.
   * - 5
     - The 60 um strip cannot carry the east-west buses. At pair 3 about 176
       wires meet about 191 usable tracks, beside 380 SRAM pins, 120 flops
       and hold-delay cells.
     - high
     - The long east-west buses run on Metal5 over the SRAM rows, which the
       macros leave free. The strips keep only each pair's own interface.
     - Global route of the top with the lane abstract, overflow read in the
       strip and band tiles (``runs/cdr_rx_groute_trial.rst``): 21 tracks
       over in the strips and 1 in the band, Metal5 at 51% in the strips.
   * - 6
     - The lane outline missed its own utilization: 15,000 cells at 17 um2
       in 600 x 960 um is 44%, not 52%.
     - medium
     - The outline is derived from the synthesized area with 15% for scan,
       the tree and repair, and trial synthesis replaces the estimate.
     - The floorplan check in CI on the placed lane (utilization, aspect,
       pin sides).
   * - 7
     - One clock gate per elastic buffer entry drives 10 or 11 flops, over
       IHP's fanout limit of 8, and a gated net of 10 registers or fewer may
       get no tree.
     - medium
     - Every gated clock net meets the fanout limit, with at most 8 registers
       a gate.
     - Sign-off timing (electrical, clocks) on the routed lane: electrical
       passes with the kit's fanout limit of 8 on clock nets too, and clocks
       finds a built tree on every register. The lane's clock tree stage
       also stops at any net of either tree over 8 loads. Passes.
   * - 8
     - The pipeline count left out the SRAM write edge. The path is 11
       cycles, not 10.
     - low
     - The budget counts 11 cycles, with 5 spare.
     - The project's latency test, which records each symbol's buffer write
       and read edges (``make latency``): 11 to 13 cycles.
   * - 9
     - One damaged marker shifts a lane for a whole interval. If lane 2's
       K28.3 is destroyed, a hold bounded at 6 slots that then releases the
       lanes "in step" leaves lane 2 six symbols ahead, and about 510
       misaligned symbols leave as valid. A data symbol corrupted into K28.3
       does the same.
     - high
     - The lane finds its markers by count: the transmitter sends exactly
       512 symbols an interval and the decoders see each once, so after the
       first marker every 512th decoded symbol is flagged, and K28.3 only
       confirms it. The flag travels through the elastic buffer on
       ``sym_marker``. A hold that reaches its bound drops the alignment
       instead of releasing misaligned lanes.
     - Bench run ``test=corrupt`` (a destroyed K28.3 and a data symbol
       corrupted into K28.3 on one lane, all following symbols aligned, only
       the damaged symbol flagged on ``link_err``). Passes.
   * - 10
     - A lane that stops delivering symbols freezes all reads, while the
       other lanes' writes wrap over unread slots without dropping the
       alignment. Wrong symbols then leave as valid, and the read and write
       pointers can meet on one SRAM word.
     - high
     - The lane reports ``sym_lock``. Any lane's lock falling, or any fill
       reaching 500 slots, drops the alignment at once and clears
       ``link_valid``. Pointers and marker records are discarded, and the
       alignment restarts from markers written after the drop.
     - Bench run ``test=lane_loss`` (one lane without transitions for 600
       cycles, no wrong symbol valid, alignment restored afterwards).
       Passes.
   * - 11
     - Port timing from the mean clock arrival moves the front end's launch
       to the input registers' arrival. The front end launches from the
       ``core_clk`` pin, and the top and lane trees add 1 to 2.5 ns before
       the input registers capture, inside the samples' changing window.
     - high
     - The interface states the clock reference. Sample and link ports are
       also timed against the ``core_clk`` pin with the propagated insertion
       delay at both corners, with input hold delay added where needed.
     - The flat run's pin-referenced variant (``make flat-timing``) on the
       routed design. Without hold delay the samples missed hold by 0.50 ns
       at the fast corner; the top's repair now times a pin mode and adds the
       delay. Setup passes by 3.09 ns on the samples and 1.41 ns on the link
       outputs, and hold by 0.20 ns on the samples, with no hold time asked
       of the front end. Passes.
   * - 12
     - The top's global route ends 8 to 30 tracks over the adjusted
       capacity in the strips, moving with small changes of the netlist.
       The rails' via stacks under each TopMetal1 stripe take the strips'
       Metal3 and Metal5 tracks at every row, and the strips carry their own
       unit's wiring and the buses of the lanes west of them.
     - medium
     - No rail via stacks inside the strips, whose rails are fed from the
       gaps between the pairs. The strip is 80 um, taken from the north band,
       so the die stays the same.
     - ``make rx-groute``: no overflow in the kept flow and in three runs
       with a changed netlist (``runs/cdr_rx_overflow.rst``). Passes.
   * - 13
     - The lane's port budgets do not hold in the placed contexts. Flat
       timing on the layouts of ``f0b928e`` finds the top's share over the
       budget in five groups (``sample_in`` 4.80 against 3.2 ns,
       ``core_rst_n`` 4.39 against 3.0, ``scan_in[3:0]`` 5.58 against 3.0,
       ``scan_in[4]`` 23.55 against 20, ``scan_out[3:0]`` 3.06 against 3.0).
     - high
     - The budgets are raised to the measured shares with margin, and the
       lane is rebuilt and signed off against them.
     - ``make flat-timing`` checks every lane, group, mode and corner and
       fails over a budget (``runs/flat_timing.rst``). Passes on
       ``058c30b``.
   * - 14
     - The lane's derates count twice or not at all at the top. Views
       written with the derates are derated again on their clock-to-output
       arcs; views written without them leave the setup and hold arcs
       underated (``sample_in`` hold 0.135 ns better than flat).
     - medium
     - Views carry the lane's derates, and the top times the lane cells at
       1.0.
     - ``make hier-flat`` (``runs/hier_flat.rst``): inputs within 60 ps of
       flat; outputs up to 0.30 ns optimistic at the slow corner from the
       views' nominal extraction, on paths with over 5 ns of slack. Open as a
       listed difference.
   * - 15
     - Fast-corner hold of 0.083 ns into the SRAM address pins and 0.085 ns
       on the samples from the pin, below the 0.1 ns aimed at. Repair before
       routing works on estimated wires and cannot raise it.
     - low
     - An ECO stage repairs hold, setup and limits on the extracted wires
       after the detailed route.
     - ``make rx-eco`` (``runs/cdr_rx_eco.rst``): hold +0.139 ns at the
       top's sign-off on ``058c30b``. Passes.
   * - 16
     - The time to alignment is unbounded: a design that aligns a frame
       late passes every run.
     - medium
     - The specification bounds it from the model: 3,200 cycles from a
       core reset, 2,200 cycles after a lane's loss of up to 800 cycles.
     - Every bench run asserts it; ``make acquisition-bad`` (markers withheld,
       3,464 cycles) is refused (``runs/acquisition.rst``). Passes.
   * - 17
     - The comma-catch mutant is caught by chance (6 of 40 rounds), and four
       survivors change outputs without a test.
     - medium
     - Directed runs: comma offsets on a line without jitter, a one-class
       edge vote, underflows with both thresholds at 0, a comma at the
       locked offset between two at a new one.
     - ``make mutants-rx mutants-lane``: 26 of 30 and 16 of 20 (top), 27 of
       30 and 19 of 20 (lane) (``runs/mutants.rst``). Passes.
   * - 18
     - A lane that leads by 500 to 511 symbols, outside the accepted 464,
       aligns one marker interval off without ``deskew_overflow``, and reads
       and writes can meet on one SRAM word.
     - low
     - Closed in 1.1. The alignment counts each lane's lead from its marker
       records and refuses a lead above 480 as written, with
       ``deskew_overflow`` for the leading lanes and no read.
     - ``make eco-lead``: leads of 464 (aligned, no symbol error) and of
       500, 505, 511 and 1,000 (never aligned, status at every marker, no
       valid symbol, no read and write on one word). Passes.
   * - 19
     - A lane without transitions for 1,000 cycles or more may not
       reacquire, because its frequency integrator goes on adding the ramp
       (model, one run in eight on each 33 kHz line).
     - medium
     - Closed in 1.1. A word without transitions holds the integrators, and
       after 256 such words the loop restarts from the centre of the range.
     - ``make eco-loss``: losses of 1,000, 10,000 and 100,000 cycles on one
       lane in mid-traffic at both line extremes, within the 2,000-cycle
       bound, no symbol error on the other lanes; model acquisition study.
       Passes.
   * - 20
     - A loss from the slowest point of the spread to just before the
       fastest (33 kHz, +300 ppm, 9,898 cycles from SSC phase 0.5 to 0.95)
       with the integrators only held: 6 of 60 seeds never realign, because
       the held frequency and ramp are far from the line's at the return.
     - high
     - After 256 words without transitions the loop restarts from the
       centre of the accepted rates (-2,500 ppm) with no ramp.
     - Model acquisition study, loss grid of 8 start by 8 end phases: every
       run reacquires within 56 cycles. Bench run ``loss_spread`` (``make eco-review``): FREQUENCY held, then
       restarted at 7,884, realigned 647 cycles after the return; refused
       on release 1.0. Passes.
   * - 21
     - A loss during acquisition (458 cycles after reset, 2,222 cycles
       long) holds the pull-in transient: 4 of 4 seeds at 30 kHz, +300 ppm
       never realign.
     - high
     - The restart of row 20.
     - Model acquisition study, losses 300 to 700 cycles after reset: every
       run reacquires within 13 cycles. Bench run ``loss_acquire``: aligned 1,044 cycles after the return.
       Passes.
   * - 22
     - Noise or glitches on an idle lane (1% of samples) move the
       integrators: 2 of 6 runs with a 10,000-cycle loss never realign.
     - medium
     - The front end must squelch an idle lane, stated in :doc:`interface`
       and :doc:`integration`. The loop cannot tell noise from data, so no
       RTL change is made.
     - None: the requirement is on the front end. Open as a stated
       condition.
   * - 23
     - The accepted skew of 464 is refused after a loss of the lagging
       lane, whose elastic buffer restarts at its centre: the counted lead
       reaches 469 with a limit of 468.
     - medium
     - The limit is 480 as counted, 16 above the accepted skew, which keeps
       an aligned fill below 500.
     - Bench run ``loss_lagging`` (skew 464, 1,500-cycle loss of the lagging
       lane): realigned in 628 cycles with no ``deskew_overflow``; refused
       with the limit of 468 (fault ``eco_lead_limit_468``). Passes.
   * - 24
     - A legal threshold write (``EB_LOW`` 40, ``EB_HIGH`` 48) on the lagging
       lane at a skew of 464 keeps the alignment refused for good.
     - medium
     - The limit of row 23.
     - Bench run ``thresholds_lagging``: realigned in 861 cycles with no
       ``deskew_overflow``; refused with the limit of 468. Passes.
   * - 25
     - A wrong sequence number on one lane during ``SEARCH`` (skews 0, 100,
       50 and 20) aligns that lane one interval off: 2,896 wrong symbols are
       given as valid until the bad-interval limit drops the alignment. The
       same happens in release 1.0.
     - medium
     - Fixed in release 1.3. A decision needs every lane paired, its two
       records one sequence number apart, and a single corrupted number
       breaks both pairs that hold it. The pairing costs an interval of
       acquisition, so the bounds are 3,600 cycles from reset and 2,400 after
       a loss (:doc:`spec`, Acquisition time).
     - ``make seq-runs``: ``seq_row25``, ``seq_lead464`` and ``seq_lag464``
       change one number of each lane at its first, second and third marker
       of the search and at the marker after the one aligned on, one below,
       one above and 128 away, 0 wrong symbols. ``make model-seq``: the
       seven patterns and 576 sweep cases. Pass; release 1.2 is refused with
       wrong symbols in all three runs (``make seq-tests-bad``).
   * - 26
     - Sequence errors during ``SEARCH`` set ``deskew_overflow`` for lanes
       within the accepted skew (5 of 7 patterns).
     - low
     - Fixed in release 1.3 with row 25. A refusal needs every lane paired,
       so every lead that it counts is true.
     - ``make seq-runs``: no ``deskew_overflow`` in any of the three runs;
       release 1.2 sets it on lanes within the skew in ``seq_lead464``.
       ``make model-seq``: no ``deskew_overflow`` in the 576 sweep cases.
       Pass.
   * - 27
     - The lead comparison reached ``found`` through 16 logic levels and
       missed setup by 0.02 ns in a trial top ECO at the slow corner.
     - medium
     - The match and the leads are registered, and the decision follows one
       cycle later.
     - Top ECO sign-off: setup +0.395 ns. Passes.
   * - 28
     - The specification said that ``sym_lock`` falls in any loss, but a
       loss of 2 to 13 cycles keeps the lock and flags the lost symbols.
     - low
     - The specification now says so.
     - Bench run ``loss_short``: losses of 2 to 13 cycles, 12 of 12 keep the
       lock, every lost symbol flagged. Passes.
   * - 29
     - A loss of exactly 256 words can leave ``idle_restart`` clear,
       although the specification says that a loss of 256 words or more
       sets it. The first word held at 0 after a word whose last sample is
       1 holds a transition against that sample, so only 255 words are
       without transitions and the loop never restarts. A lane simulation
       of the release 1.2 sources gave 255 such words and bit 3 clear for
       256 words held at 0 after a last sample of 1, and 256 words with bit
       3 set after a last sample of 0. A loss of 257 words set it from
       either level.
     - low
     - The specification gives the bound in words without transitions,
       counting the transition against the last sample before the loss. A
       loss of 257 words or more always sets the status, one of 255 words
       or less never does, and one of 256 words sets it only when the held
       level equals the last sample before it. No RTL change.
     - Bench run ``idle_exact`` (``make mo-idle``): lane 1 held at 0 for
       255, 256 and 257 words after a last sample of 0 and of 1. Bit 3 set
       after 257 words either way and after 256 following a 0, never
       otherwise. Passes; refused on release 1.1 and on the test bug
       ``mo_test_hold_level``.
   * - 30
     - A clear of ``idle_restart`` can be followed by a set although the
       loss has ended, so a bit set again after a clear does not show that
       the loss still goes on, as :doc:`interface` says. In a lane
       simulation of the release 1.2 sources, a 400-word loss ended and a
       clear landed 168 ns (22 ``core_clk`` cycles) after the last
       restarting word, with transitions back. The next snapshot set the
       bit again 120 ns later. Clears that landed 205 ns or more after that
       word left it clear. Snapshots arrived every 6 ``ring_clk`` cycles.
     - low
     - :doc:`interface` says that a bit set again after a clear shows a
       loss that went on until at most about one snapshot period before
       the clear landed. A loss that still goes on sets the bit again after
       every clear. No RTL change.
     - Bench run ``idle_clear_return``: clears landing at each snapshot
       phase just after the return of 400-word losses read bit 3 set again
       (5 of 6, the sixth landed with a load), and a clear two periods later
       leaves it clear. Passes; refused on release 1.1 and on the test bug
       ``mo_test_clear_return_late``.
   * - 31
     - A ring reset can leave ``idle_restart`` set from a loss that ended
       before it, although :doc:`interface` says that the reset clears
       ``LANE_STICKY`` and that the first snapshot after it sets the bits
       of events collected during the reset. The first snapshot carries
       every event collected since the last snapshot taken before the reset
       reached the lane. In a lane simulation of the release 1.2 sources,
       ``ring_rst_n`` fell at the lane in the first ``ring_clk`` cycle after
       the last restarting word of a 400-word loss, and ``LANE_STICKY`` read
       ``idle_restart`` set after the reset with no loss going on. Resets 1
       to 7 cycles later left it clear. Bits 2:0 take the same path.
     - low
     - :doc:`interface` says that the first snapshot after a ring reset
       also carries the events of up to one snapshot period before the
       reset reaches the lane (about 5 ``ring_clk`` cycles after the pin),
       and that events loaded before that are cleared with the register.
       No RTL change.
     - Bench run ``idle_ring_reset``: ring resets from 3 cycles before to 2
       after the return of 1,000-word losses, and 100 before (bit 3 set
       again) and 16 after (bit 3 clear). Passes; refused on release 1.1, on
       the test bug ``mo_test_reset_late`` and on the mutant
       ``mo_ring_reset_kept``.
   * - 32
     - A frozen loop still restarts. With ``LOOP_CONTROL.freeze`` set, a
       300-word loss in a lane simulation of the release 1.2 sources loaded
       ``f`` with 7,884 (``FREQUENCY`` -1,462 before the loss) and set
       ``idle_restart``, while :doc:`spec` and ``LOOP_CONTROL`` say that
       ``r`` and ``f`` hold while the loop is frozen. The restart has taken
       priority over the freeze since release 1.1, and bit 3 now reports it.
     - low
     - :doc:`spec` and ``LOOP_CONTROL`` say that the restart after 256 words
       without transitions also acts on a frozen loop and sets
       ``idle_restart``. No RTL change.
     - Bench run ``idle_frozen``: a 300-cycle loss with ``LOOP_CONTROL`` 01;
       ``FREQUENCY`` holds -19 for 180 cycles, reads 7,884 after the restart
       and bit 3 is set. Passes; refused on release 1.1 and on the test bug
       ``mo_test_frozen_short``.
   * - 33
     - A sequence number corrupted to that of the marker two later, on the
       lane that writes its markers last, costs three markers, not two.
       With skews 0, 100, 50 and 20 and lane 1's second marker sent two above,
       the other lanes' next-but-one marker finds lane 1 holding its number
       in the corrupted record, unpaired, and is passed over; the marker
       before it was never looked at. Three intervals take 1,297 cycles, so
       the first output can come at 4,849 cycles from reset, beyond the
       stated 4,500. No wrong symbol is given.
     - medium
     - :doc:`spec` bounds the delay at three marker intervals, 1,297 cycles,
       and the first output after a corrupted number at 4,900 cycles from
       reset and 3,700 after a loss. No RTL change.
     - ``make model-seq`` with the value two above: three markers in 12 of
       576 cases, all on the lane that writes last, at most 1,286 cycles.
       ``make seq-runs``: every lane, marker and value with two above added;
       the review's case aligns three markers later (1,285 cycles) with no
       wrong symbol or ``deskew_overflow``. Passes; refused on release 1.2
       and on the test bug ``seq_test_two_above_two_markers``.
   * - 34
     - The step "markers on all lanes" counted two frames of the line and
       the lead at the pins (1,247 cycles), but an interval as written holds
       up to 516 symbols and a lead as written up to 480. With skews 0, 464,
       232 and 100 and thresholds of 24/32 and 40/48 on lanes 0 and 1, the
       search took 1,256 cycles.
     - low
     - The step counts two intervals and 480 symbols as written, 1,268
       cycles. The sums are 3,573 and 2,373, so the bounds of 3,600 and
       2,400 stand.
     - Arithmetic. The bench runs ``rate_slow,thresholds_lagging`` and
       ``skew_max,loss_lagging`` align within the bounds (``make
       seq-runs``).
   * - 35
     - :doc:`spec` said that a marker's sequence number comes in the next
       cycle only when the marker is written in a cycle's second slot. Of 64
       markers counted, 54 got it a cycle later, in one-symbol cycles too.
     - low
     - The text and the RTL comment say that most markers get the number a
       cycle later. The wait of one cycle is unchanged.
     - ``seq_interval`` (leads of 506 to 516 refused at every marker) and
       the mutant ``seq_due_ignored``, refused by it.
   * - 36
     - Documents were not carried along: the bench allowed 900 cycles for a
       corrupted number against the 865 of :doc:`spec` at the time, rows 25
       and 26 still read open, and :doc:`verification` gave 3,200 and 2,000
       cycles.
     - low
     - The bench allows 1,300 cycles after a corrupted number, as row 33
       gives, rows 25 and 26 are closed, and every document gives the
       release 1.3 bounds.
     - ``make seq-runs``.
   * - 37
     - The state table let ``SEARCH`` end when every lane is paired and
       holds "a marker" as its newest record, which lanes holding different
       markers meet.
     - low
     - The table says lane 0's newest marker.
     - Text only; the decision table below it is covered by ``make
       seq-runs``.
   * - 38
     - The top's clock step hung each SRAM's clock pins on the nearest
       register leaf with room, and two leaves lay behind inferred clock gates
       of the deskew units, which open only at markers. Two deskew SRAMs were
       then clocked about once a marker interval; timing did not show it,
       the sign-off's equivalence and gate-level runs did.
     - high
     - A leaf behind a clock gate no longer qualifies, and the clock step
       stops if any SRAM clock pin ends behind a gate
       (``flow/cdr_rx/cts.tcl``).
     - Top sign-off ``equiv``, ``rtl`` and ``gatesim`` (``signoff run
       signoff/cdr_rx.toml``).
   * - 39
     - Tie cells were shared before the lane's last global placement and
       outside the top's placement regions, so later moves took 33 of the
       lane's 256 and 457 of the top's 543 tie cells more than 60 um from
       some pin.
     - medium
     - The lane shares its tie cells after its last global placement, and a
       new tie cell joins the placement region of its first pin.
     - The layout logs print the tie cells and pins shared
       (``ties:`` lines); spans are not measured by a project check.
   * - 40
     - The step that moves the inferred gates' test enables to ``scan_en``
       printed success and changed nothing on a netlist whose statements end
       in a semicolon and a blank.
     - medium
     - The step splits at every statement end and stops unless it read every
       test-enabled gate of the text.
     - ``make lane-gate-enable-bad`` (a gate off ``scan_en`` refused).
   * - 41
     - No check after synthesis saw a gate's test enable: every proof holds
       ``scan_en`` low, the chain tracer reads the flops' enables only, and
       the shift simulation missed one of 193 gates tied low
       (``clockgate$_42``).
     - medium
     - The final stage of each level stops at a clock gate whose test enable
       does not follow ``scan_en`` through buffers and pairs of inverters.
     - ``make lane-gate-enable-layout-bad`` (a routed lane with one gate's
       test enable on a tie-low refused).
   * - 42
     - :doc:`spec` said every clock gate is a ``cdr_clock_gate``; synthesis
       now infers gates from register enables.
     - low
     - The clock plan says which gates the RTL instantiates and which
       synthesis infers, and how each is proved.
     - Text; ``make lane-synth-equivalence rx-synth-equivalence``.
   * - 43
     - The lane die of 360,000 um2 at 52% utilization needs about 181,000
       um2 of placed cells, and scan alone takes the 155,700 um2 of
       synthesized cells to 179,800 um2.
     - medium
     - Attempted with the elastic buffer at 48 and 56 entries, which the
       locked bench's ``thresholds_lagging`` run refuses (its thresholds of
       40 and 48 are absolute). Left open in ``signoff/pending`` with the best
       figure.
     - ``runs/cdr_2_0_area.rst``; lane sign-off ``goals``.
   * - 44
     - Every way to meet the samples' hold without delay cells needs a new
       lane clock pin, new RTL or a hold time from the front end, which
       :doc:`interface` does not ask for.
     - low
     - Release 3.0 meets it by clocking: a latch at each sample pin, on a
       branch of its own from the ``core_clk`` port, passes each word to the
       lane half a cycle after the edge (:doc:`spec`, Sample capture). The
       lanes need no delay cells, where each had 48. The top keeps two a bit
       against the pin, 407 in all against 744 (rows 70 to 82, ``signoff/pending``).
     - ``make sample-delay``, ``make rx-sample-hold-bad``.
   * - 45
     - The power target of 64.5 mW has no margin: the release 1.3 tables bound
       the savings of the planned measures at 5.5 to 6 mW of the 7.1 mW
       asked.
     - medium
     - Measured on the layouts; where missed, left open in
       ``signoff/pending`` with the best figure.
     - ``runs/cdr_2_0_power.rst``; top sign-off ``goals``.
   * - 46
     - The 1.0 ns transition bound changes little on the lane (35 pins over
       it before) but repeats the west strips' buses, whose repeaters pulled
       them through lane 3's strip.
     - low
     - The top's Metal3 and Metal5 reserve is lowered; global route ends
       with no overflow.
     - ``runs/cdr_rx_2_0_route.rst``.
   * - 47
     - The shared tie nets are held to the end, so no repair step shortens a
       long one.
     - low
     - Accepted: the nets are static, and finding 39 keeps them short.
     - As row 39.
   * - 48
     - Hold between gated and free clock branches is met in both layouts
       but not yet timed flat.
     - low
     - Flat timing in both modes.
     - ``make flat-timing hier-flat``.
   * - 49
     - The ring gates' enables read ``ring_frame_in``, so the lane's views
       carry a gating check on that port.
     - low
     - None needed: met with 17.5 ns to spare.
     - Lane sign-off ``slack``.
   * - 50
     - An unknown at one input of the alignment control's status station, with
       the others steady, makes the load enable unknown, and the RTL then
       holds the old value where release 1.3 loaded the unknown; the
       four-state reset check no longer sees it, while the netlist would pass
       it on.
     - low
     - Accepted: every input of the station comes from a register with a
       reset, so no unknown reaches it in this design. A later change that
       adds an input without a reset must be checked on the netlist.
     - ``make xcheck``; a forced unknown on ``overflow[0]`` passes the 2.0
       RTL and fails the 1.3 RTL (review run, not a project target). Release
       3.0 leaves the station as it was, so the finding stands as accepted.
   * - 51
     - A stuck-at-1 on the station's compare only makes it load every cycle,
       so those faults cannot be found by test patterns.
     - low
     - Accepted; the project runs no fault coverage.
     - None.
   * - 52
     - The lane's proof against the release 1.3 RTL ends without an answer
       after 1,500 s, so nothing in the project showed that the elastic
       buffer change keeps every value.
     - high
     - A formal proof of the 2.0 buffer against the 1.3 buffer, every output
       and register equal from the first reset with ``scan_en`` low, with a
       refused broken copy; ``release-equivalence-lane`` stays as the listed
       miss of the equivalence tool.
     - ``make eb-release-formal eb-release-formal-bad``.
   * - 53
     - With ``scan_en`` held high, the buffer's RTL loads every entry in
       every cycle, and entries not written now take 0 where release 1.3
       took the write data.
     - low
     - None needed: shift takes the scan inputs in the netlist, and no
       testbench holds ``scan_en`` high on the RTL.
     - The scan shift simulation runs on the netlists (``make
       scan-shift-lane scan-shift-rx``).
   * - 54
     - The lane's power before the buffer change (10.46 mW) came from a
       sign-off folder that was written over, and both layouts differ in more
       than that change.
     - low
     - ``runs/cdr_2_0_power.rst`` gives each run's figures with their commit
       and the report line.
     - Text.
   * - 55
     - The lane's shift constraints stated 0.12 ns of lag of its ``core_clk``
       pin behind ``ring_clk`` and carried 0.10 ns, but on the sign-off's
       extraction the top took
       0.13 to 0.15 ns at the fast corner and 0.21 to 0.25 ns at the slow
       one; the lane's repair margin covered the rest, and nothing checked
       the lag.
     - high
     - The allowance is 0.45 ns (hold uncertainty 0.50 ns from ``ring_clk``
       to ``core_clk``), and the top's flow stops past that lag at the tree,
       in the ECO stage and on the final wires.
     - ``clock:`` lines of ``4_1_cts.log``, ``5_3_eco.log`` and
       ``6_final.log``; ``make rx-lane-clock-bad`` (zero bounds refused);
       ``make flat-timing``.
   * - 56
     - The fast corner's lane insertion was read at the slow corner's
       transition, since a property that names no scene takes the first:
       every fast figure was 8 to 16 ps off.
     - high
     - Each corner's transition comes from its own scene
       (``report_slews -scenes``).
     - Review run; the choice lines print each corner's figure.
   * - 57
     - The balance was made on the placement's wire estimate and drifted
       after routing, with nothing to measure it again.
     - medium
     - A second balance in the ECO stage on the extracted wires, and a
       check of the lanes' mean difference on the final wires (at most
       0.05 ns).
     - ``6_final.log``; ``make hier-flat``.
   * - 58
     - The lanes' leaves share branches with the top's registers, so each
       lane was fitted against a mean that its own sizing moved.
     - low
     - The top's mean is measured again before each round, the rounds go on
       until no choice changes (at most three), and the lanes are reported
       after the last.
     - ``4_1_cts.log``, ``5_3_eco.log``.
   * - 59
     - The view reader could take another pin's arc or another arc's table
       without an error, and a template over a load as one over a
       transition.
     - medium
     - Each search is bound to its group, one arc of each type and one
       one-dimensional table over ``input_net_transition`` are required.
     - ``make rx-lane-clock-bad``: three edited views refused.
   * - 60
     - The midpoint of the view's least and greatest insertion as the lanes'
       mean.
     - low
     - None needed: within 1.3 ps of the flat mean on both corners.
     - Review run.
   * - 61
     - A balance buffer put in after a leaf: its removal, place and net type.
     - low
     - The buffers are gone: a buffer put in on estimated wires came out
       100 ps late on extracted ones and could not be taken back, so the
       balance uses sizes alone.
     - ``runs/cdr_rx_2_0_hier.rst``.
   * - 62
     - The wire from a leaf to its balance buffer had no transition bound.
     - low
     - No buffers any more; the loads of a sized branch head are bound to
       0.15 ns.
     - ``4_1_cts.log``.
   * - 63
     - Could a later repair undo the sizes?
     - low
     - None needed: the repairs leave the clock cells alone, and the ECO
       stage now sizes them itself.
     - ``final.v`` against the ``clock:`` lines.
   * - 64
     - Hold on the other crossings and across the lanes' edges at the fast
       corner.
     - low
     - None needed.
     - ``make flat-timing hier-flat``.
   * - 65
     - The lanes' clock-pin transitions against the sign-off's bound.
     - low
     - None needed.
     - Sign-off ``clocks``.
   * - 66
     - Does the hierarchical comparison pass for the right reason? Its
       largest gap had moved to ``ring_clk``, which was not balanced.
     - medium
     - ``ring_clk`` is balanced the same way.
     - ``make hier-flat``.
   * - 67
     - Effects of keeping none of the placer's repairs: repair moves to after
       placement, hold cells, congestion, chains and setup.
     - low
     - None needed; recorded.
     - ``runs/cdr_rx_2_0_hier.rst``.
   * - 68
     - The record and the documents that the code cites were not committed.
     - medium
     - Committed with the change's record.
     - ``runs/cdr_rx_2_0_hier.rst``.
   * - 69
     - The balance script opened with a paragraph under its title.
     - low
     - The reason stands at the procedure it explains.
     - Text.
   * - 70
     - The long fill run builds its own simulation, which has no model of the
       latch that the top's sample hold instantiates, so ``make long-fill``
       and ``make seq-earlier-runs`` stop.
     - high
     - The run takes a model of the latch written for it.
     - ``make long-fill``, ``make seq-earlier-runs``.
   * - 71
     - ``flat-timing-bad`` no longer changes what it edits: the period now
       sits in the SDC's ``core_period`` line, and the lane's budgets in
       ``signoff/cdr_lane.common.toml``, so the target stops at its own check.
     - high
     - Both edits point at the new places.
     - ``make flat-timing-bad``.
   * - 72
     - The sign-off counts the port budgets from a mean clock arrival that
       takes in the 192 latches, the flow from one without them: 1.636 against
       1.775 ns at the slow corner, which moves port slacks by up to 0.11 ns.
     - medium
     - Accepted for the flow's own port budgets: no port misses under either
       reference, and the sign-off's slack judges the release. The lanes'
       clock balance takes the sign-off's mean (row 73).
     - Sign-off ``slack``, ``make flat-timing hier-flat``.
   * - 73
     - The latches move the hierarchical run's reference more than the flat
       run's, so ``sample_in`` and ``scan_in`` could differ by about 0.1 ns
       against the 50 ps bound.
     - medium
     - It did: 73 ps on both groups at the slow corner. The lanes are now
       balanced against the mean with the latches in it, which the sign-off
       counts from; the largest difference is 29 ps.
     - ``make hier-flat``.
   * - 74
     - No check fails when a latch's hold from the ``core_clk`` pin goes
       negative; the sign-off sees only the mean view, where it holds by 0.85
       ns.
     - medium
     - The final stage stops on a negative hold from the pin.
     - ``make rx-sample-hold-bad``; ``reports/6_final.samples.rpt``.
   * - 75
     - The latch's comment, its listing and the specification said the pins
       need no hold delay; the top still holds two delay cells a bit.
     - low
     - Corrected.
     - ``make sample-delay``.
   * - 76
     - The lane's ring and loop unit tests still read the 5-bit shifts and
       lack the gain package.
     - low
     - They read the gains from the selects and take the package.
     - Lint of ``tests/unit/lane_back`` and ``lane_front``; no make target
       runs them.
   * - 77
     - The top's timing model of the samples depends on the tool that writes
       it: the flow's model asks for the word by about 5.4 ns, one written by
       the timer's own ``write_timing_model`` by 2.08 ns at 6.667 ns, under
       the interface's 2.7 ns.
     - medium
     - The hand-off's models are the flow's; :doc:`integration` says which
       edge they constrain and that the samples are timed flat.
     - Open: no check times the hand-off models against the interface.
   * - 78
     - The interface said 7.5 ns and did not mention that the sample path now
       uses the falling edge of ``core_clk``.
     - medium
     - The interface gives both grades and the high phase that the layout
       allows, 0.7 to 6.4 ns at 6.667 ns.
     - Text; figures from the review's timing run.
   * - 79
     - The 150 MHz line's record said the constraints stay at 7.5 ns.
     - low
     - Corrected.
     - Text.
   * - 80
     - ``CORE_PERIOD`` from the environment reaches synthesis, every layout
       stage and the checks, which would then build a 7.5 ns layout without a
       word.
     - medium
     - ``make`` stops when it is set.
     - Any make target with ``CORE_PERIOD`` set.
   * - 81
     - Paths into a borrowing latch read 0 slack, so every stage's worst setup
       reads -0.000 and hides the registers' margin; the sign-off's
       ``setup_slack_ns`` reads 0 too.
     - low
     - Accepted; the register paths' margins are read from the sign-off's
       timing facts.
     - ``scripts/slack_classes.py`` on the sign-off's ``sta.tsv``.
   * - 82
     - Nothing in the project proved that release 3.0 behaves as 2.0: the
       release proofs against 1.3 left ``make signoff``.
     - medium
     - The 3.0 loop filter is proved equal to 2.0's with the decoded gains.
       The gearbox's thermometer rests on the bench and on a million random
       cycles of the review, which are not a project target.
     - ``make filter-release-formal filter-release-formal-bad``.
   * - 83
     - After a core reset the comma search read the reset value of the input
       register and the gearbox beside the line's first bits, so a line held
       at 1 locked on a comma that was never sent and later set
       ``lock_lost`` with 17 symbol errors.
     - high
     - The input register has no reset and loads the line in reset too, and
       code slot 0 is searched only once the chunk before it came from the
       line.
     - ``make line-held``; ``make lock-rules-bad`` refuses the fault.
   * - 84
     - The run of code errors was compared with its limit only after both
       slots of a cycle, so a run of 16 whose last error was in slot 0, with
       a valid code in slot 1, kept the lock.
     - medium
     - The limit is compared after each slot.
     - ``make error-run``; ``make lock-rules-bad`` refuses the fault.
   * - 85
     - A core reset alone cleared the status held for the ring side while
       the ring side could be loading it, so a snapshot could be torn.
       A ring reset alone did the same to the register set held for the
       core side.
     - medium
     - The held words have no reset at either level and change only when
       they are loaded under their handshake.
     - ``make snapshot-stable copy-stable``; ``make lock-rules-bad`` refuses
       both faults. With ``ring_clk`` five times slower than ``core_clk`` the
       core side takes a set before the next ``ring_clk`` edge, so the second
       hazard needs a faster ring clock than the specification's to tear a
       set.
