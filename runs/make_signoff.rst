Whole sign-off from a clean clone
=================================

Release 3.1
-----------

The top was laid out again with the sample latches' branch built by the flow
and two delay cells a bit (``cdr_3_1_samples.rst``); the lane is unchanged.
A run of ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
``0b785ed`` stopped the top's netlist steps (``rtl``, ``structure``,
``equiv``, ``crossings``, ``power``, ``ir``, ``gatesim``) at a cell and a wire
that shared the name ``sample_clock0_drive``, and its extraction left the 34
nets of the built branches without parasitics; the run was stopped and the
names mended (``ec0235a``). The record run on a clean clone of ``ec0235a``
(17:16 to 18:38 UTC on 2026-12-26, 81 minutes, with the release run beside it
from 17:56) ended SIGNOFF PASS at both levels, wrote the top's new figures
into ``runs/signoff.csv`` (69.90 mW, hold +0.116 ns, 222,473 um2, 1.309 m of
wire) and failed only ``target-checks`` on ``sample-delay``, the listed miss.

The release run of the relaid top ran on a clean clone of commit ``10acf1f``,
with an empty home folder, in 79 minutes (17:56 to 19:15 UTC, exit 2). Its
layouts equal the record run's and the working tree's (lane DEF md5
``c1f58317``, top DEF md5 ``cdc7de12``)::

  SIGNOFF PASS cdr_lane: 29 passed; not applicable: lock, frozen, macros, rebuilt, levels
  SIGNOFF PASS cdr_rx: 31 passed; not applicable: lock, frozen, rebuilt
  SIGNOFF PARTIAL cdr_rx_shift (not signed off): 4 passed; ...  setup +13.690, hold +0.116
  SIGNOFF PARTIAL cdr_lane_133 (not signed off): 4 passed; ...  setup +0.897, hold +0.140
  SIGNOFF PARTIAL cdr_rx_133 (not signed off): 4 passed; ...  setup 0 (latches), hold +0.116
  lane: the proof refused the swapped gate enables, as it must
  top: the proof refused the swapped gate enables, as it must
  signoff: failed:
    make --no-print-directory target-checks

``target-checks`` failed on ``sample-delay`` alone, after
``sample-delay-listed`` and its bad case passed::

  sample-delay: FAIL: top, 385 delay cells on 192 sample inputs beyond each input's port buffer (2 on 191 bits, 3 on 1 bits; 385 sg13g2_dlygate4sd3_1), at most 384 in all allowed
  sample-delay-listed-bad: the check refused a top with one more delay cell on sample_l0[0], as it must
  sample-delay: pass: top, 384 delay cells on 192 sample inputs beyond each input's port buffer (2 on 192 bits; 384 sg13g2_dlygate4sd3_1), at most 384 in all allowed
  sample-delay: FAIL: top, 384 delay cells on 192 sample inputs beyond each input's port buffer (2 on 192 bits; 384 sg13g2_dlygate4sd3_1), at most 1 a bit allowed

Figures: lane as in the run of ``f970e46`` below (9.70 mW, setup +0.064 ns,
hold +0.140 ns); top 69.90 mW, setup 0 at the borrowing sample latches and
+0.257 ns on every register and port path, hold +0.116 ns (+0.127 ns in the
functional mode), 222,473 um2, 13,802 cells placed, worst data transition
0.801 ns; at 7.5 ns +1.090 ns on the top's register paths. The top's worst
register paths are now the alignment control's clock gate enables from the
deskew strips' fill counts (+0.257 ns at the sign-off, +0.863 ns in the
run of ``f970e46``): the timing repair buffered the fill count's long net
differently (an ``sg13g2_inv_1`` drives 0.11 pF there): on the flow's own
extraction the path takes 5.0 ns from the launching clock pin to the enable,
against 3.8 ns before. It meets and was left as it stands. Coverage, mutants and faults as below;
the ``record`` check within its tolerances. ``flat-timing`` held every lane
budget, ``hier-flat`` stayed within 50 ps (largest -0.040 and +0.023 ns),
``check-targets`` and ``check-ir-share`` (VDD 0.051% + 0.630% = 0.681%)
passed with their bad cases, and every other step passed as in the run of
``f970e46``. ``make figures pin-table bus-table integration-timing
integration-timing-bad handoff handoff-bad`` then ran in the release clone,
each with exit 0.

Release 3.1's first layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first release run, on a clean clone of commit ``afacd3a`` with an empty
home folder, took 77 minutes (12:22 to 13:40 UTC on 2026-12-26, exit 2). Its
layouts equal the working tree's (lane DEF md5 ``c1f58317``, top DEF md5
``59708118``). Four steps failed:

- The lane's sign-off, on two items. ``faults``: release 1.2's fault
  ``mo_held_every_cycle`` no longer applied to ``rtl/cdr_lane_ring.sv``,
  whose held idle restart lost its reset (``1 out of 1 hunk FAILED``). The
  patch was rebased, and ``signoff run --only faults`` then passed 10 of 10.
  ``record``: the figures recorded from release 3.0 no longer held
  (``power_mw: 9.6992, recorded as 9.9846 (within 0.2)``, ``wire_length_um:
  5.3278e+05, recorded as 5.4425e+05``). ``signoff run --record`` on both
  levels in the working tree, on the same layouts, renewed
  ``runs/signoff.csv``.
- The top's sign-off, on ``levels`` alone, because the lane's report said
  FAIL. Every other item passed: 70.17 mW, hold +0.125 ns.
- ``rx-synth-equivalence-bad`` ended ``INCONCLUSIVE (exit 2):
  budget-exhausted ... no-ticks`` after 474 s, as on release 3.0. The top's
  proof now holds its reset for one tick of each clock, and in copies of the
  run's jobs the bad case ended ``NOT-EQUIVALENT (exit 1)`` in seconds and
  the good netlist ``EQUIVALENT`` (``tools/README.rst``).
- ``target-checks`` on ``sample-delay`` alone, the listed miss (499 cells,
  against 407 in release 3.0). ``flat-timing`` passed with every lane budget
  held in all four placements, both modes and both corners, and
  ``hier-flat`` was within its bound (largest -0.038 and +0.033 ns).

Every other step passed, the four tests of the lock, status and copy rules
and their planted faults among them.

The release run of release 3.1 then ran on a clean clone of commit
``f970e46``, with an empty home folder, in 66 minutes (13:40 to 14:46 UTC,
exit 2). Its layouts are the same (lane DEF md5 ``c1f58317``, top DEF md5
``59708118``)::

  SIGNOFF PASS cdr_lane: 29 passed; not applicable: lock, frozen, macros, rebuilt, levels
  SIGNOFF PASS cdr_rx: 31 passed; not applicable: lock, frozen, rebuilt
  SIGNOFF PARTIAL cdr_rx_shift (not signed off): 4 passed; ...  setup +13.285, hold +0.125
  SIGNOFF PARTIAL cdr_lane_133 (not signed off): 4 passed; ...  setup +0.897, hold +0.140
  SIGNOFF PARTIAL cdr_rx_133 (not signed off): 4 passed; ...  setup 0 (latches), hold +0.125
  lane: the proof refused the swapped gate enables, as it must
  top: the proof refused the swapped gate enables, as it must
  signoff: failed:
    make --no-print-directory target-checks

``target-checks`` failed on ``sample-delay`` alone::

  sample-delay: FAIL: top, 499 delay cells on 192 sample inputs beyond each input's port buffer (2 on 125 bits, 3 on 41 bits, 4 on 4 bits, 5 on 22 bits; ...), at most 1 a bit allowed
  sample-delay: pass: lane, 0 delay cells on 48 sample inputs beyond each input's port buffer (0 on 48 bits; none), at most 0 a bit allowed

Figures: lane 9.70 mW, setup +0.064 ns, hold +0.140 ns, 197,004 um2 of
cells (53.01%); top 70.17 mW, setup 0 at the borrowing sample latches and
+0.616 ns on every register and port path, hold +0.125 ns, 223,904 um2;
coverage 99.2% and 97.7% (lane), 99.3% and 98.0% (top); mutants 26 of 30
and 19 of 20 (lane), 27 of 30 and 16 of 20 (top); faults 10 of 10 and 18 of
18; the ``record`` check within its tolerances. ``flat-timing`` held every
lane budget, ``hier-flat`` stayed within 50 ps (largest -0.038 and
+0.033 ns), ``check-targets`` (lane 53.01%, channels 20.16 um) and
``check-ir-share`` (VDD 0.051% + 0.631% = 0.682%) passed with their bad
cases, and the lock, status and copy rules, the equivalence proofs with
their bad cases, the release proofs, the scan shift of every chain, the
four-state check, the runs of releases 1.1 to 1.3, the sequence study, the
loop gain check, the 150 MHz line's runs, the latency tests, the power
breakdown and the bus plan (7 buses, symbol path 11 to 13 cycles) passed.


Release 3.0
-----------

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit
``da54426``, with an empty home folder, built both levels from the RTL and
ran every step in 58 minutes (02:23 to 03:21 UTC on 2026-12-26, exit 2; a
proof run of the session's own went on beside it for 25 minutes). Its
layouts equal the working tree's (top DEF md5 ``0a9327f5``, lane DEF md5
``bfe3d624``). Both levels passed with the release bars::

  SIGNOFF PASS cdr_lane: 29 passed; not applicable: lock, frozen, macros, rebuilt, levels
  SIGNOFF PASS cdr_rx: 31 passed; not applicable: lock, frozen, rebuilt
  SIGNOFF PARTIAL cdr_rx_shift (not signed off): 4 passed; ...  setup +12.949, hold +0.102
  SIGNOFF PARTIAL cdr_lane_133 (not signed off): 4 passed; ...  setup +0.942, hold +0.135
  SIGNOFF PARTIAL cdr_rx_133 (not signed off): 4 passed; ...  setup 0 (latches), hold +0.102
  signoff: failed:
    make --no-print-directory lane-equivalence lane-synth-equivalence lane-synth-equivalence-bad rx-synth-equivalence rx-synth-equivalence-bad
    make --no-print-directory target-checks

The lock reads as not applicable in a clone outside the project's folder.
Figures: lane 9.98 mW, setup +0.109 ns, hold +0.135 ns, 200,170 um2 of
cells (53.86%); top 71.13 mW, setup 0 at the borrowing sample latches and
+0.383 ns on every register and port path, hold +0.102 ns, 222,231 um2;
coverage 99.2% and 97.7% (lane), 99.3% and 98.0% (top); mutants 27 of 30
and 19 of 20 (lane), 26 of 30 and 16 of 20 (top); faults 10 of 10 and 18 of
18; the ``record`` check within its tolerances of the figures recorded from
the working tree.

Two steps failed:

- ``rx-synth-equivalence-bad``: the proof of the top's synthesis with two
  inferred clock gates' enables swapped ended ``INCONCLUSIVE (exit 2):
  budget-exhausted ... no-ticks the designs differ if the clocks do not tick
  in step at first`` after 476 s, where it must end as not equivalent.
  Release 2.0's top was refused in 62 s. With a budget of 1,500 s in a copy
  of the job it ended the same way. The proof of the good netlist passes.
- ``target-checks`` stopped at ``flat-timing``: every flat session met its
  setup and hold, and the lanes' budgets were passed by the top's share in
  three groups::

    flat: FAIL: budget func slow: u_lane1 sample_in: top share 5.165 ns over the 5.000 ns budget at sample_in[38]
    flat: FAIL: budget func slow: u_lane3 sym_*: top share -0.003 ns under the 0.000 ns minimum at sym_k[0]
    flat: FAIL: budget func slow: u_lane3 scan_out[3:0]: top share -0.053 ns under the 0.000 ns minimum at scan_out[2]

  (and the same hold shares at the fast corner and in shift mode). The
  layout's last change balanced the lanes 0.07 ns earlier against the
  sign-off's mean, after the budgets were derived.

The steps of ``target-checks`` after ``flat-timing`` were run afterwards in
the same clone: ``flat-timing-bad`` refused its five cases; ``hier-flat``
was within its bound in every group of both modes (largest -0.015 ns and
+0.029 ns); ``hier-flat-bad`` and ``corner-hier-flat-bad`` refused
their cases; ``latency`` passed on both lines, ``latency-bad`` refused its
three lines and ``latency-exact`` measured a loop of 5 cycles and a pipeline
from 11; ``sample-delay-bad`` refused its planted cell, and
``sample-delay`` failed on the top's 407 cells against one a bit, the
listed miss. ``make handoff`` then collected 65 files (1.5 GB) and ``make
handoff-bad`` refused its six cases; ``make integration-timing`` stopped at
the flat timing's budget misses, so the pin timing and insertion delay
tables were not written Before the run, ``check-targets`` (lane 53.86%,
channels 20.16 um) and ``check-ir-share`` (VDD 0.040% + 0.603% = 0.643%, VSS
0.046% + 0.507%) passed with their bad cases, and every other step passed:
the equivalence proofs and their bad cases but the one above, the filter
proof, the lane clock balance and sample hold bad cases, the scan shift of
every chain, the four-state check, the runs of releases 1.1 to 1.3, the
sequence study, the loop gain check, the 150 MHz line's runs, the power
breakdown and the bus plan (7 buses, symbol path 11 to 13 cycles).

Release 2.0 from its commit
---------------------------

``make signoff-2.0`` in the working tree (ending at 00:58 UTC, with other
runs beside it) took the tree of ``19515c6`` into ``build/release_2.0/tree``
and built and checked release 2.0 there. Two steps ended for reasons of the
session, not of the release: the top's sign-off was stopped by hand at
00:10 by a command meant for another run, and ``release-equivalence-bad``
ended as inconclusive after its 420 s budget on the loaded machine. Both
were run again in the tree with the steps that read the top's report
(``signoff run signoff/cdr_rx.toml``, ``make release-equivalence-bad
target-checks power-breakdown power-breakdown-bad``, 01:00 to 01:40): the top
ended OPEN on its pending row as in the release run of ``db10239``, with the
same figures (62.028 mW, setup +0.665 ns, hold +0.142 ns), the proof refused
the station without fill in 405 s, and the other steps passed. Every other
step of the first run passed. ``make measure-2.0-grade150`` then gave the
classes in ``runs/cdr_3_0_timing.rst``.

Release 3.0, first whole run in the working tree
------------------------------------------------

``make signoff`` in the working tree at ``a178a79`` (00:20 to 01:21 UTC on
2026-12-26, with other runs beside it) found these misses, each mended
before the release run:

- The lane and the top failed only their ``record`` check, the recorded
  figures being release 2.0's, and the top its ``levels`` check with it. Every
  other check of both levels passed: lane setup +0.461 ns, hold +0.135 ns,
  9.84 mW; top setup 0 at the borrowing latches and +0.293 ns on register and
  port paths, hold +0.138 ns, 70.43 mW; at 7.5 ns lane +1.294 ns and top
  +0.6 ns or more.
- ``rx-synth-equivalence-bad`` ended as inconclusive after 474 s with the
  machine loaded, where release 2.0's run refused the swapped gates in 62 s.
- The bus plan found no sample bus: it took the hold latches for registers.
- Flat timing held ``u_lane0 scan_in[3:0]`` to its budget of 4.8 ns, which
  the top's share of 5.377 ns passed, and the shift mode's samples to the
  functional budget of 5.0 ns, where the latches open at 20 ns.
- The sequence step stopped when a test file was removed from the tree
  during the run.

The lane's functional ``scan_in[3:0]`` budget became 5.5 ns, which the lane
meets after repair, and the lane's sample budget in shift mode 24.0 ns.
Giving the top's scan inputs 1.0 ns instead moved the top's tree so that the
lanes' ``core_clk`` pins lagged their ``ring_clk`` pins by 0.48 to 0.50 ns at
the slow corner, past the lanes' 0.45 ns, and was taken back.

Release 2.0
-----------

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit
``db10239``, with an empty home folder and nothing else running, built both
levels from the RTL and ran every step in 56 minutes 14 seconds (19:44:34 to
20:40:48 UTC, exit 2). Its layouts are those of ``7cf6fc0`` (top DEF md5
``8f565926``, lane DEF md5 ``d63a633b``); the commits between change
documents, records and one comment. With the release bars, the two rows of
``signoff/pending`` fail, and nothing else did::

  SIGNOFF FAIL cdr_lane (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, macros, rebuilt, levels
          fail die_area_um2: 3.8274e+05 (at most 3.6e+05) [open: best 382,738 um2 ...]
  SIGNOFF FAIL cdr_rx (not signed off): 30 passed; failed: levels; not applicable: lock, frozen, rebuilt
          fail cdr_lane: build/signoff/cdr_lane/report.json says FAIL [open: ...]
  SIGNOFF PARTIAL cdr_rx_shift (not signed off): 4 passed; ...
  signoff: failed:
    signoff run --release signoff/cdr_lane.toml
    signoff run --release signoff/cdr_rx.toml

The figures equal those of the run of ``7cf6fc0`` below. Every project step
passed with its bad cases, ``target-checks`` included: lane utilization
52.99%, channels of 20.16 um, drop VDD 0.0441% + 0.5353% = 0.5793% and VSS
0.5064% of the 3% budget, flat timing setup +0.585 ns and hold +0.142 ns in
the functional mode (shift +12.986 and +0.142), and the hierarchical
comparison within its bound in every group of both modes, the largest
differences -0.028 ns (``scan_in[3:0]`` setup, slow, both modes) and
+0.031 ns (``scan_in[4]`` setup, fast, functional mode).

In the same clone after it, ``make pin-table integration-timing bus-table``
wrote ``doc/generated/pins.rst``, ``pin_timing.rst``, ``insertion_delay.rst``
and ``bus_plan.rst`` (``core_clk`` 1.54 to 1.93 ns at the slow corner, mean
1.719 ns slow and 0.790 ns fast; samples setup +2.821 ns slow and hold
+0.231 ns fast, links +1.029 ns and +0.942 ns), ``make handoff`` collected 65
files (1.5 GB) in ``build/handoff`` with the lane's views of both modes, and
``make handoff-bad`` refused all six of its cases. Each exited 0.

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
``7cf6fc0``, with an empty home folder, took 41 minutes 11 seconds and ended
with "signoff: every level and project check passed" (exit 0): the lane's
sign-off OPEN on its goals and the top's on its levels, the rows of
``signoff/pending``. It recorded the figures of ``runs/signoff.csv`` (commit
``db10239``): lane ``power_mw`` 8.94092, setup +0.389627 ns, hold
+0.142811 ns, cells 196,904 um2; top 62.0279 mW, +0.664776 ns, +0.141741 ns,
222,366 um2; the top's shift mode with the lanes' shift views +12.957 ns and
+0.142 ns. Its log was not kept in the repository.

Release 2.0, commit ``ccba085``
-------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
``ccba085``, with an empty home folder, built both levels from the RTL and ran
every step in 51 minutes 45 seconds (exit 2). The sign-off ended OPEN at both
levels, each on its row of ``signoff/pending`` alone, and recorded the figures
into ``runs/signoff.csv``::

  SIGNOFF OPEN cdr_lane (not signed off): 27 passed; open: goals; not applicable: lock, frozen, macros, rebuilt, levels, record
  SIGNOFF OPEN cdr_rx (not signed off): 29 passed; open: levels; not applicable: lock, frozen, rebuilt, record
  SIGNOFF PARTIAL cdr_rx_shift (not signed off): 4 passed; ...
  signoff: failed:
    make --no-print-directory target-checks

Every other step passed: the equivalence proofs and their bad cases, the
gate checks, the merge, release and formal proofs, scan shift, the
four-state check, the runs of releases 1.1 to 1.3 with their bad cases, the
model study, the power breakdown and the bus plan. Within
``target-checks``, the outline, drop share and flat timing passed, and the
hierarchical comparison failed::

  hier: FAIL: func slow: sample_in setup differs by -0.074 ns, more than 0.050 ns
  hier: FAIL: func slow: sample_in hold differs by +0.067 ns, more than 0.050 ns
  hier: FAIL: func slow: scan_in[3:0] setup differs by -0.074 ns, more than 0.050 ns

The same three in shift mode. The fast corner agreed within 0.012 ns. The
cause was the top's registers clocked 94 ps after the lanes' at the slow
corner, which moved the budgets' reference by 72 ps; the lane clock balance
of ``7cf6fc0`` removed it (``cdr_rx_2_0_hier.rst``).

Release 1.3, commit ``2a93a15``
-------------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
``2a93a15`` with an empty build folder, beside ``signoff run --release
signoff/cdr_rx_seq.toml`` in the project's checkout for its first 20
minutes. It took 49 minutes (2,922 s) and ended as the run of ``a57979a``
below, with the same layouts (top DEF md5 ``14399d3b``) and every project
check passing with its bad cases (33 refusals printed "as it must")::

  SIGNOFF PASS cdr_lane_mo: 30 passed; not applicable: lock, macros, rebuilt, levels
  SIGNOFF PASS cdr_rx_seq: 32 passed; not applicable: lock, rebuilt
  seq-earlier-runs: PASS
  seq-tests-bad: PASS, every run refused
  model-seq-bad: PASS, the study refused release 1.2
  signoff: every level and project check passed

Since ``a57979a`` the latency test judges the lead runs' refusals from the
ports (``eco/seq/tests_latency_ports.patch``); the sign-off's 17 faults, the
lead runs and their bad cases passed with it. In the checkout, ``signoff run
--release signoff/cdr_rx_seq.toml`` at ``2a93a15`` ended ``SIGNOFF PASS
cdr_rx_seq: 33 passed; not applicable: rebuilt``, and the lane's passed at
``a57979a`` with its configuration and layout unchanged since.

Release 1.3, first run, commit ``a57979a``
------------------------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
``a57979a`` with an empty build folder. It built release 1.0 to GDS, the ECO
of release 1.1, the metal-only ECO of release 1.2 and the functional ECO of
release 1.3 on the 1.2 top, ran the sign-off command with the release bars
on the lane's 1.2 configuration and the top's 1.3 configuration, and then
the project's checks on the 1.3 layouts and sources. It took 52 minutes
(3,115 s), beside ``signoff run --release`` of both configurations in the
project's checkout for most of that time, and ended::

  SIGNOFF PASS cdr_lane_mo: 30 passed; not applicable: lock, macros, rebuilt, levels
  SIGNOFF PASS cdr_rx_seq: 32 passed; not applicable: lock, rebuilt
  SCANSHIFT PASS: 5 chains, 3636 bits checked
  SCANSHIFT PASS: 5 chains, 16874 bits checked
  XCHECK PASS: 2000 output checks, no unknown value
  seq-earlier-runs: PASS
  seq-tests-bad: PASS, every run refused
  bus_plan: pass: 7 buses, 756 bits, longest bit 6180 um (ring), symbol path 11 to 13 cycles (bound 16)
  signoff: every level and project check passed

Its layouts equal those of the checkout (lane DEF md5 ``7106eb8a``, top
``14399d3b``). Every project check passed with its bad cases (33 refusals
printed "as it must"): the top's frozen-table check, the proofs of both ECO
netlists with their refused edits, scan shift at both levels with the spare
scan flops left out, the four-state reset check, the acquisition bad case at
the 3,600-cycle bound, the sequence runs and their bad cases, the runs of
releases 1.0 to 1.2 on the 1.3 sources (the long fill run included), the
model's sequence study and its refusal of release 1.2's rule, the outline,
the drop share (lane 0.037% and top 0.640% on VDD), flat timing (setup
+0.336 ns, hold +0.139 ns functional and +0.129 ns in shift mode, every lane
budget met in all four placements), the hierarchical comparison with each
mode's views within 50 ps (worst 0.049 ns, ``scan_in[4]`` setup, in both
modes), the latency test and the bus plan. In the checkout, ``signoff run
--release`` passed on both configurations with the lock compared::

  SIGNOFF PASS cdr_lane_mo: 31 passed; not applicable: macros, rebuilt, levels
  SIGNOFF PASS cdr_rx_seq: 33 passed; not applicable: rebuilt

After them, ``make integration-timing RELEASE=1.3 LAYOUT_COMMIT=a57979a``
wrote ``doc/generated/pin_timing.rst`` and
``doc/generated/insertion_delay.rst`` (samples +2.981 ns setup and +0.172 ns
hold, links +1.249 ns setup), and ``make handoff RELEASE=1.3`` collected 65
files (1.6 GB) with the lane's shift-mode views, once the target knew the
1.3 layouts.

Release 1.2, commit ``4969589``
-------------------------------

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
``4969589`` with an empty build folder and home folder. It built release 1.0
to GDS, the ECO of release 1.1 on its databases and the metal-only ECO of
release 1.2 on the 1.1 lane, ran the sign-off command with the release bars
on both 1.2 configurations and then the project's checks on the 1.2 layouts
and sources. It took 32 minutes (1,924 s), beside a sign-off run of the same
layouts in the project's checkout, and ended::

  SIGNOFF PASS cdr_lane_mo: 30 passed; not applicable: lock, macros, rebuilt, levels
  SIGNOFF PASS cdr_rx_mo: 31 passed; not applicable: lock, rebuilt, faults
  SCANSHIFT PASS: 5 chains, 3636 bits checked
  SCANSHIFT PASS: 5 chains, 16870 bits checked
  XCHECK PASS: 2000 output checks, no unknown value
  LATENCY loop 5 (min 5, max 5 over 4 lanes, bound 6)
  LATENCY pipeline 13 (min 11, max 13 over 64252 symbols, bound 16)
  bus_plan: pass: 7 buses, 756 bits, longest bit 6180 um (ring), symbol path 11 to 13 cycles (bound 16)
  signoff: every level and project check passed

Every project check passed with its bad cases: the top's frozen comparison
(DEF, database, netlist and SPEF equal to 1.1's, GDS equal in every cell but
``cdr_lane``), the ECO proofs, scan shift at both levels with the spare scan
flops in chains 1 and 4, the four-state reset check, the acquisition bad
case, the 1.1 runs on the 1.2 sources, the idle and lead runs with the
tests' bad cases, the outline, the drop share (lane 0.037% and top 0.644% on
VDD), flat timing (setup +0.336 ns, hold +0.139 ns functional and +0.129 ns
in shift mode, every lane budget met in all four placements) and the
hierarchical comparison within 50 ps (worst 0.049 ns, ``scan_in[4]`` setup),
the latency test and the bus plan. The sign-off compared both levels'
figures with ``runs/signoff.csv``; the lock check is not applicable in a
clone that stands alone. After the run, ``signoff run --release`` of both
1.2 configurations passed in the project's own checkout at ``33e3802``, on
layouts equal to the clone's (lane DEF md5 ``7106eb8a``), with the lock
compared::

  SIGNOFF PASS cdr_lane_mo: 31 passed; not applicable: macros, rebuilt, levels
  SIGNOFF PASS cdr_rx_mo: 32 passed; not applicable: rebuilt, faults

A first clean-clone run of ``2af39b5`` stopped at ``--release --record``,
which the sign-off refuses together (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``). A second, of
``52ce1bf`` with ``--release`` alone, passed every step, but at 1.2 the
hierarchical comparison ran without its 50 ps bound. With the bound, the
lane's view differed from flat timing by 0.371 ns on ``ring_frame_in`` in
shift mode; ``runs/cdr_lane_mo.rst`` gives the cause and the change of the
gate list that ``4969589`` carries.

After the run, ``make integration-timing LAYOUT_COMMIT=4969589`` in the same
clone wrote ``doc/generated/pin_timing.rst`` and
``doc/generated/insertion_delay.rst`` (samples +2.980 ns setup, links +1.256
ns), once its target made the top's corner models itself, and ``make
handoff`` collected 62 files (1.6 GB); ``make handoff-bad`` and ``make
integration-timing-bad`` refused all their cases.

Release 1.0
-----------

``make signoff`` ran on a fresh clone of the release commit ``f594eab`` with
an empty build folder, beside the release runs below. It rebuilt both levels
from the RTL, ran the sign-off command on the lane and the top and then every
project check, and took 37 minutes 43 seconds. It ended::

  SIGNOFF PASS cdr_lane: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS cdr_rx: 30 passed; not applicable: lock, frozen, rebuilt, faults
  SCANSHIFT PASS: 5 chains, 3610 bits checked
  SCANSHIFT PASS: 5 chains, 16550 bits checked
  XCHECK PASS: 2000 output checks, no unknown value
  acquisition: the check refused the late alignment, as it must
  targets: PASS
  ir_share: PASS
  flat: PASS
  hier: done
  LATENCY PASS
  LATENCY PASS
  bus_plan: pass: 7 buses, 716 bits, longest bit 6180 um (ring), symbol path 11 to 13 cycles (bound 16)
  signoff: every level and project check passed

Its figures equal those recorded in ``runs/signoff.csv`` (top setup +0.955
ns, hold +0.139 ns; lane +0.422 ns and +0.144 ns), and both layouts had the
md5 of the ``058c30b`` run (lane ``d0aff6e4``, top ``4746c025``). The bad
cases of every project check were refused. The lock check is not applicable
in a clone that stands alone.

``signoff run signoff/cdr_lane.toml --release`` and then
``signoff run signoff/cdr_rx.toml --release`` ran in the project's own
checkout at the same commit, on the same layouts, in 18 and 36 minutes::

  SIGNOFF PASS cdr_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS cdr_rx: 31 passed; not applicable: frozen, rebuilt, faults

Both compared the locked limits (``lock`` passed) and the recorded figures
(``record`` passed). The release runs skipped the kit's extra DRC rules, as
the sign-off command does for a release of over 10,000 cells, and did not
check density.

Commit ``beb7dc2``
------------------

``make signoff`` ran on a fresh clone of commit ``beb7dc2`` with an empty
build folder. It synthesized both levels, took them through the flow to GDS
and the lane's views, ran the sign-off command on the lane and then on the
top, and then the project's own checks. It took 22 minutes 51 seconds on this
machine and ended::

  SIGNOFF PASS cdr_lane: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS cdr_rx: 30 passed; not applicable: lock, frozen, rebuilt, faults
  SCANSHIFT PASS: 5 chains, 3610 bits checked
  SCANSHIFT PASS: 5 chains, 16550 bits checked
  XCHECK PASS: 2000 output checks, no unknown value
  targets: PASS
  ir_share: PASS
  flat: PASS
  LATENCY PASS
  signoff: every level and project check passed

The lock check is not applicable in a clone that stands alone, because it has
no locked copy to compare with; in the project's own checkout it passes. The
bad cases of the scan shift, four-state, outline, drop-share and flat timing
checks were refused as they must be. The rebuilt layouts gave the same
figures as the runs recorded in ``cdr_lane_route.rst`` and
``cdr_rx_route.rst``, and the record check compared them with
``runs/signoff.csv``.

Release 1.1, commit ``59aa756``
-------------------------------

``make signoff`` ran on a fresh clone of commit ``59aa756`` with an empty
build folder. It built release 1.0 to GDS, then the ECO of both levels on its
databases with the lane's corner views, ran the sign-off command on both ECO
configurations and then the project's checks on the ECO layouts and patched
sources. It took 78 minutes (4,691 s), partly beside a CI run, and ended::

  SIGNOFF PASS cdr_lane_eco: 30 passed; not applicable: lock, macros, rebuilt, levels
  SIGNOFF FAIL cdr_rx_eco (not signed off): 31 passed; failed: record; not applicable: lock, rebuilt
  SCANSHIFT PASS: 5 chains, 3630 bits checked
  SCANSHIFT PASS: 5 chains, 16846 bits checked
  XCHECK PASS: 2000 output checks, no unknown value
  bus_plan: pass: 7 buses, 756 bits, longest bit 6180 um (ring), symbol path 11 to 13 cycles (bound 16)
  signoff: failed:
    signoff run signoff/cdr_rx_eco.toml

Every project check passed: the frozen lists, the ECO proofs and their bad
cases, scan shift at both levels, the four-state reset check, the acquisition
bad case, the loss, lead and review runs with the tests' bad cases, the
outline, drop share, flat timing and hierarchical comparison, the latency
test and the bus plan. The top failed only its record check::

  fail power_mw: 69.734, recorded as 71.843 (within 1.44)

The review's bench runs had chained a loss during acquisition onto the
workload run, from which the sign-off takes its activity, so a lane stood
still for part of it. Commit ``1c02459`` runs the workload alone again and
chains that loss after ``lane_loss``. The figures recorded on ``30ce63d`` came
from the workload alone.

The top's whole sign-off then ran again in the same clone, updated to
``1c02459``, on the same layouts (``signoff run signoff/cdr_rx_eco.toml``, 30
minutes) and ended::

  SIGNOFF PASS cdr_rx_eco: 32 passed; not applicable: lock, rebuilt

with power 71.79 mW, mutants 26 of 30 and 16 of 20, the 11 faults of the new
logic refused, setup +0.395 ns and hold +0.139 ns. The lane's run of
``59aa756`` stands, because ``1c02459`` changes only the top's bench list. So both
ECO levels end SIGNOFF PASS and every project check passes on this clone.

