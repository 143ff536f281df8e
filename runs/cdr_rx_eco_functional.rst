Top functional ECO for release 1.1
==================================

Release 1.1 adds a lead check to the alignment control. Each deskew lane
counts the symbols written after its newest marker (``after_marker``), the
alignment control registers the four counts and the match a cycle late, and it
refuses an alignment whose lead exceeds 480 symbols, with the refused lanes
reported through ``ev_deskew_overflow``. The change is applied to the
signed-off 1.0 layout (``build/cdr_rx/6_final.odb``) with the ECO lane's
corner views (``build/cdr_lane_eco/corner_views/cdr_lane/views``), written by
``make corner-lane-views`` from each corner's extraction of the ECO lane. The
lane's abstract equals the released one line for line.

How the ECO is built
--------------------

``make rx-eco-layout`` runs the stages of ``flow/cdr_rx_eco/`` in the way the
lane's ECO does (``runs/cdr_lane_eco.rst``): values and cone hashes of the
patched netlist, the patch with its placement, repair and incremental global
route, the detailed route, a repair of the new logic on the extracted wires,
and fill. The changed registers are listed in
``flow/cdr_rx_eco/registers.txt``.

``found`` changes only where all four lanes match and one leads by more than
480 symbols, which no random pattern reaches. The patch stage therefore
patches a listed register on the pins whose logic differs in structure when
the patterns show no change.

Placed at the mean of its neighbours alone, the new logic of an earlier
version of the patch drifted between the deskew lanes and the alignment
control, cells landed up to 596 um from their planned places and setup
missed by 1.3 ns on the routed wires. Each new cell is now drawn to the
centre of its own unit as well. On the final patch the new logic met setup
by +0.70 ns before repair on estimated wires, and missed hold by 0.21 ns,
which repair mended.

Results
-------

The patches of commit ``f3ca6d2``
(sign-off: ``signoff run signoff/cdr_rx_eco.toml --only
frozen,equiv,rtl,structure,slack,clocks,electrical,placement,routing,antenna,sdc,constrained,exceptions,corners,parasitics``,
all fifteen checks passed):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added (copied cones and new registers, clock buffers, repair,
       spares)
     - 1,169 (836, 18, 219, 96)
   * - Cells removed (swept)
     - 31
   * - Cells resized, cells moved
     - 0, 0
   * - Nets rerouted
     - 1,711
   * - Router iterations (detailed route, route after repair)
     - 12, 6, no violation left

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - 1.0 layout
     - ECO layout
   * - Setup, ``func`` at ``slow_1p08V_125C`` (ns)
     - +0.955
     - +0.395
   * - Hold, worst mode at ``fast_1p32V_m40C`` (ns)
     - +0.139
     - +0.139
   * - Cell area (um2)
     - 202,534
     - 219,633

The worst setup path is the new count of a deskew lane::

  setup/func/slow_1p08V_125C 0.39512 ns (at least 0), g_deskew[0].u_deskew.after_marker[1]$_SDFF_PP0_/Q to g_deskew[0].u_deskew.after_marker[7]$_SDFF_PP0_/D

Built on the lane views of the router's extraction, the top's ECO read
+0.613 ns, at the lead comparison. The two runs differ in their repair too, so
the difference is not the views' alone.

Two faults of earlier rounds were mended on the way. Clock slew broke its
150 ps limit on 37 pins where the new registers hung on the clock leaves,
and still on 8 where their buffers hung on the leaves. The new registers now
hang on 18 buffers fed from trunk nets. The sign-off read a new count's output
at 302.5 fF against 300 fF, so repair keeps 10% of the load and slew limits
in hand.

Checks
------

- ``make rx-eco-equivalence``: the ECO netlist is proved equal to the patched
  synthesis register by register, with the lanes and SRAMs compared at their
  pins, and that netlist to the patched RTL with the lane as a black box
  (both exit 0, each within 2 s). ``make rx-eco-synth-equivalence`` runs the
  second step alone, which needs no layout.
- ``make rx-eco-equivalence-bad`` turns one new NAND gate of the ECO netlist
  (``g_deskew[0].u_deskew.eco_1155``) into a NOR, and ``make
  rx-eco-synth-equivalence-bad`` does the same to one gate of the alignment
  control in the patched synthesis (``u_align._2192_``). Both proofs end as
  not equivalent (exit 1).
- ``make rx-eco-scan-shift``: all five chains shift through the ECO lanes and
  the top.
- ``make rx-eco-registers-bad``: without ``u_align.ev_deskew_overflow`` in the
  list the patch stops.
- ``make rx-eco-frozen-check``: ``signoff/cdr_rx_eco.frozen.toml``, written by
  ``make rx-eco-frozen`` from the patch stage's cell report and logs, equals
  the file written anew from this layout. With it included, ``signoff run
  signoff/cdr_rx_eco.toml --only frozen,goals`` passed ``frozen`` and the three
  bounds on the changes.

Not run: the whole sign-off of the top, and with it ``goals`` (the bench's
symbol rate), ``levels``, DRC and LVS.

Whole sign-off
--------------

``signoff run signoff/cdr_rx_eco.toml --record`` on a clean clone of
``30ce63d`` (with the corner-view rule fixed) took 19 minutes. Every check
passed but the mutation check: DRC, LVS, drop, power and the levels check
on the lane's report among them. Setup +0.395 ns, hold +0.139 ns, power
71.84 mW, drop 0.64%. The mutation check caught 25 of 30 against the bar of
85% (``runs/mutants.rst``), which stands in ``signoff/pending``.
