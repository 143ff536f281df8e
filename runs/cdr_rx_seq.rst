Top functional ECO for release 1.3
==================================

Release 1.3 makes the alignment search decide a marker only while every
lane's two marker records are one sequence number apart, so that a single
corrupted sequence number can no longer align a lane one interval off or
refuse a lane within the accepted skew (design review rows 25 and 26). The
RTL change is ``eco/seq/cdr_rx.patch``, applied after the patches of
releases 1.1 and 1.2. It adds two registers to the alignment control,
``paired_q`` (every lane paired) and ``seq_due_q`` (a newest record still
waits for its number), and gates the decision with them. The ECO is applied
to the routed 1.2 top (``build/cdr_rx_mo/3_3_fill.odb``, the 1.1 layout)
with the 1.2 lane's netlist, corner views and GDS as released.

How the ECO is built
--------------------

``make rx-seq-layout`` runs the stages of ``flow/cdr_rx_seq.mk``. The patch
stage (``flow/cdr_rx_seq/patch.tcl``) is the 1.1 patch stage with two
changes: new gates may take a spare of their own kind nearby, and each spare
group gains a scan flop and a tie-high in place of a new spare grid. The
detailed route and fill stages are the 1.1 scripts. The repair stage
(``flow/cdr_rx_seq/repair.tcl``) adds two steps to the 1.1 repair on the
extracted wires: the nets of every setup path under 1 ns are opened to
buffering, and every stage of such a path that takes over 0.5 ns behind a
weak gate gets a ``sg13g2_buf_4`` beside its driver. The start cells stay
locked and ``dont_touch`` throughout, so no start cell moves or changes.

A first version of the RTL change gated the registered look itself. The
patch then had to copy the whole match cone, 222 cells. Registering the two
new conditions beside the look and gating the decision with them leaves the
match alone, and the patch copies 150 cells.

Without the repair's new steps the sign-off read +0.244 ns of setup slack on
the lead comparison (``u_align.after_marker_q[31]`` to
``u_align.beyond_q[3]``), against +1.00 ns for that path in release 1.1. Its
chain of ``sg13g2_a221oi_1`` gates of the 1.1 patch drives wires of 35 to
47 fF, and the rerouting around the new gates beside it lengthened three of
them (their stages took 0.07 to 0.14 ns more). Repair on the extracted
wires did not split these wires, because their drivers are start cells.
Buffering the slow stages mended it.

Trials, each with its whole layout and the sign-off's timing groups
(``signoff run signoff/cdr_rx_seq.toml --only timing``):

.. list-table::
   :header-rows: 1

   * - Setting
     - Worst setup (ns)
     - Worst path
   * - repair to 0.3 ns as in 1.1, no stage buffered
     - +0.244
     - lead comparison
   * - repair to 0.8 ns, 15 stages over 0.5 ns buffered
     - +0.625
     - lane 3's count after a marker
   * - the same, spares taken within 150 um (4 gates of group 1_4)
     - +0.357
     - the decision's reset path through the far spare ``nor2``
   * - repair to 0.8 ns, stages over 0.4 ns buffered (19)
     - +0.625
     - lane 3's count after a marker
   * - repair to 1.0 ns, stages over 0.5 ns buffered (26), kept
     - +0.728
     - lead comparison

Results
-------

Layout of commit ``49b5dad`` (``final.def`` md5 ``14399d3b``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Changed registers
     - 6: ``paired_q`` and ``seq_due_q`` new, ``decided``,
       ``decided_seq``, ``found`` and ``refused_lanes`` patched
   * - Cells added (copied cones with the two new scan flops and a tie-high,
       clock buffer, spares, repair at placement, repair on the extracted
       wires)
     - 222 (150, 1, 24, 13, 34)
   * - Cells removed (swept gates of the released cones)
     - 30
   * - Cells resized, cells moved
     - 0, 0
   * - Spares used, spares added
     - 0, 24 (a scan flop and a tie-high in each of the 12 groups)
   * - Detailed route (iterations, violations, antenna violations)
     - 16, 0, 0; after repair 6, 0, 0

The sign-off's frozen check counts its own figures in the whole run below.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Release 1.2 top
     - Release 1.3 top
   * - Setup, ``func`` at ``slow_1p08V_125C`` (ns)
     - +0.395
     - +0.728
   * - Hold, worst mode at ``fast_1p32V_m40C`` (ns)
     - +0.139
     - +0.139

The worst setup path of releases 1.1 and 1.2 was lane 0's count of the
symbols written after its newest marker
(``g_deskew[0].u_deskew.after_marker[1]`` to ``after_marker[7]``, +0.395
ns in the 1.2 sign-off). The count's bit 1 is a minimum-size scan flop that
drives its own increment and, across the die, the alignment control's copy
of the count, 294 fF in all, so its output takes 1.57 ns with a slew of
1.85 ns. The 10-bit increment of the 1.1 patch then ripples through weak
2-input gates, and its first and last stages drive wires of 24 to 51 fF
(0.80, 0.73 and 0.74 ns). The 1.3 repair buffers those stages and five more
of lane 0's count, and stages of lanes 2 and 3, so lane 0's count is no
longer among the worst paths and the counts read +0.809 ns at worst (lane
3). The flop's own output stays unbuffered, because the path is no longer
below the repair's target. Lane 3's count keeps a delay cell (0.34 ns) and a
buffer (0.19 ns) that the 1.1 hold repair put into its carry chain, because
removing a start cell is outside the frozen placement.

Checks
------

- ``make rx-seq-equivalence``: the ECO netlist is proved equal to the
  patched synthesis register by register, and that synthesis to the patched
  RTL with the lane as a black box (exit 0). ``make rx-seq-equivalence-bad``
  swaps the data inputs of the two new flops in the ECO netlist, one changed
  connection of the patch, and the proof ends as not equivalent (exit 1).
- ``make scan-shift-rx RELEASE=1.3``: all five chains shift, 16,874 bits
  checked, with ``paired_q`` and ``seq_due_q`` in the ``core_clk`` chain
  ahead of ``u_align.look_seq_q[4]``. The tracer leaves the 12 spare scan
  flops out, and ``make scan-shift-spare-bad`` shows that it refuses a spare
  whose scan enable is not tied.
- ``make rx-seq-frozen-check``: ``signoff/cdr_rx_seq.frozen.toml``, written
  by ``make rx-seq-frozen`` from the patch stage's report and logs, equals
  the file written anew from this layout.

Whole sign-off
--------------

``signoff run signoff/cdr_rx_seq.toml --record`` on the layout of commit
``49b5dad`` in the working tree, with the 1.2 lane's report of ``signoff run
signoff/cdr_lane_mo.toml`` from the same tree: SIGNOFF PASS, 32 checks
passed.

::

  PASS  frozen       7 of 7 items passed
  PASS  mutants      2 of 2 items passed
  PASS  faults       17 of 17 items passed
  figures: bench_symbols_per_cycle=4.801 bench_cycles=15051 synth_cells=7668 ... power_mw=71.615
    period_ns=7.5 setup_slack_ns=0.72781 hold_slack_ns=0.13877 timed_endpoints=7879
  SIGNOFF PASS cdr_rx_seq: 32 passed; not applicable: rebuilt, record

The frozen check counted 222 cells added, 30 removed, 0 resized, 0 moved and
952 nets rerouted. Mutants: 26 of 30 and 16 of 20, the survivors of release
1.2. A first whole run failed its mutation check at 25 of 30: the loop-filter
mutant 7 passed, because with the later acquisition the registers run read
the frequency of lane 1 at another point of its dither (-1,262 against -943
expected, inside the 40% window). The bench now averages 16 reads against
25% (``eco/seq/tests_registers.patch``), and the mutant is caught.
