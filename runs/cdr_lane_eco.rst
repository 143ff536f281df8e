Lane ECO for release 1.1
========================

Release 1.1 changes the lane's loop filter. The transition vote flags a word
without transitions (``u_vote.transitions``), the filter holds its ramp and
frequency integrators on such words, and a count of idle words
(``u_filter.idle_words``) restarts the ramp at zero and the frequency at the
centre of the accepted rates after 256 of them. The
change is applied to the signed-off 1.0 layout (``build/cdr_lane/5_3_fill.odb``)
as a functional ECO, without a new placement or route of the rest.

How the ECO is built
--------------------

``make lane-eco`` copies ``rtl/``, ``tb/`` and ``tests/`` to
``build/eco/source``, applies ``eco/*.patch`` in name order and synthesizes
the patched lane with the project's synthesis script. The stages in
``flow/cdr_lane_eco/`` then run on the released database:

.. list-table::
   :header-rows: 1

   * - Stage
     - What it does
     - Time (s)
   * - ``1_netlist``
     - simulates the patched netlist on 8,192 random patterns and hashes
       every net's logic cone by structure
     - 6
   * - ``2_patch``
     - removes the fillers, finds the changed registers, copies their cones,
       sweeps the dead gates, clocks and stitches the new flops, adds the
       spares, places the new cells with every start cell locked, repairs
       the new logic and routes it globally (saves ``2_1_patch`` to
       ``2_4_global_route``)
     - 13
   * - ``3_1_detail_route``
     - routes the changed nets (8 threads)
     - 2
   * - ``3_2_repair``
     - extracts, and resizes the new logic where setup misses 0.45 ns
       (nothing missed)
     - 3
   * - ``3_3_fill``
     - fills, extracts and writes ``final.def``, ``final.v`` and
       ``final.spef``
     - 2

The changed registers are listed in ``flow/cdr_lane_eco/registers.txt``. The
patch stage compares every register and output of the released layout with
the patched netlist over the random patterns, and stops if a register changes
that the list lacks or if a listed register does not change. A listed
register that the patterns leave unchanged is patched where its logic differs
in structure: ``u_filter.frequency_q[23]`` only changes when a saturating sum
crosses zero, which 512 patterns never showed.

Cones are matched by structure, never by value. A first version matched nets
by their simulated values, and the proof found 24 ``ramp_q`` registers whose
next state differed from the RTL in states that 16,384 patterns never reached.
Structural matching copies more of the cone, but a copy is exact.

Results
-------

The patches of commit ``f3ca6d2`` (sign-off:
``signoff run signoff/cdr_lane_eco.toml --only
frozen,equiv,rtl,structure,slack,clocks,electrical,placement,routing,antenna,goals``,
all eleven checks passed):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added (copied cones and new flops, clock buffers, repair,
       spares)
     - 979 (729, 2, 176, 72)
   * - Cells removed (swept)
     - 639
   * - Cells resized, cells moved
     - 0, 0
   * - Nets rerouted
     - 1,840
   * - Router iterations (detailed route)
     - 7, no violation left, and no second route because the new logic met
       its margin on the extracted wires

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - 1.0 layout
     - ECO layout
   * - Setup, ``func`` at ``slow_1p08V_125C`` (ns)
     - +0.422
     - +0.335
   * - Hold, worst mode at ``fast_1p32V_m40C`` (ns)
     - +0.144
     - +0.144
   * - Cell area (um2)
     - 194,828
     - 198,435

The worst setup path now ends in the new cones::

  setup/func/slow_1p08V_125C 0.33539 ns (at least 0), u_vote.phase_error[6]$_SDFF_PP0_/Q to u_filter.ramp_q[19]$_SDFFE_PP0P_/D

The sign-off's extraction at maximum RC reads the new cones about 0.3 ns
below the router's own extraction, so the repair aims at 0.9 ns on estimated
wires and 0.45 ns on extracted ones. A repair that buffered on the extracted
wires made setup worse after the new route (+0.284 to -0.034 ns), so that step
only resizes. The new flops hang on two clock buffers of their own, each on
a trunk net of ``core_clk``. Hung on the leaves, forty new flops of the top
broke the clock slew limit.

Checks
------

- ``make lane-eco-equivalence``: the ECO netlist is proved equal to the
  patched synthesis register by register, and that netlist to the patched RTL
  (both exit 0). A direct proof of the ECO netlist against the RTL ran out of
  its 480 s. ``make lane-eco-equivalence-bad`` turns one new NAND gate into a
  NOR, which the first step refuses. ``make lane-eco-synth-equivalence`` runs
  the second step alone, which needs no layout, and ``make
  lane-eco-synth-equivalence-bad`` turns the first NAND gate of the patched
  synthesis (``_08412_``) into a NOR, which it refuses (exit 1).
- ``make lane-eco-scan-shift``: all five chains shift (chain 1 is 361 flops
  long, ten more than in 1.0).
- ``make lane-eco-views``: the abstract is the same as the released one, line
  for line, and the views match the RTL. ``make lane-eco-lef-bad`` moves one
  pin and is refused.
- ``make lane-eco-registers-bad``: without ``u_vote.transitions`` in the list
  the patch stops.
- ``make lane-eco-frozen-check``: the sign-off's exceptions to the frozen
  layout and its bounds on the changes (``signoff/cdr_lane_eco.frozen.toml``,
  written by ``make lane-eco-frozen`` from the patch stage's cell report and
  logs) equal the ones written anew from this layout. ``make
  lane-eco-frozen-bad`` drops one swept gate from a copy, which the check
  refuses as stale. With that file included, ``signoff run
  signoff/cdr_lane_eco.toml --only frozen,goals`` passed ``frozen`` and the
  three bounds on the changes.

The whole ``signoff run signoff/cdr_lane_eco.toml`` on this layout took 14
minutes and passed 29 checks, bench, mutants, gate simulation, DRC and LVS
among them. It failed ``record`` alone, because ``runs/signoff.csv`` has no row
for ``cdr_lane_eco`` yet::

  error run: runs/signoff.csv has no row for cdr_lane_eco: run once with --record, and commit it

The top takes the lane's corner views from ``make corner-lane-views`` on this
layout (``build/cdr_lane_eco/corner_views``). The views of
``build/cdr_lane_eco/views`` are written the 1.0 way, from the router's
extraction, and serve the view check.

Whole sign-off
--------------

``signoff run signoff/cdr_lane_eco.toml --record`` on a clean clone of
``30ce63d`` (with the corner-view rule fixed) ended SIGNOFF PASS in 19
minutes: setup +0.335 ns, hold +0.144 ns, power 10.91 mW, drop 0.037%,
mutants 27 of 30 and 19 of 20, and the three faults of the new logic
refused.
