Antenna rules under the stricter deck, release 2.0
==================================================

The kit's antenna deck takes a net as protected when any diode is on it, and
counts a driver that the net reaches only through a higher metal. A net that
crosses a lane's edge can then break a ratio on a lower metal while the deck
passes. ``make antenna-strict``
(``scripts/antenna_strict.py``) writes a variant of the installed deck into
``build/checks/antenna_strict`` at run time, in which a net counts as
protected only by a diode of more than the kit's minimum 0.16 um2 (rule
Ant.g), runs it with KLayout on both levels and fails on any violation, on a
report that lacks a ratio rule of Metal1 to TopMetal2 or Via1 to TopVia2, on
an ERROR line in KLayout's log and on a missing report. Each of the four
edits of the deck must match exactly once.

Run
---

In the project's checkout, on the layouts of the release run of ``db10239``
(``make antenna-strict CHECKS_LANE_BUILD=... CHECKS_RX_BUILD=...`` pointed at
that clone's ``build/cdr_lane`` and ``build/cdr_rx``, 8 threads):

.. list-table::
   :header-rows: 1

   * - Level
     - GDS (md5)
     - Time
     - Violations
   * - ``cdr_lane``
     - ``build/cdr_lane/final.gds`` (``c81fa26e``)
     - 2 minutes (20:59:33 to 21:01:39 UTC)
     - 0 in all 31 rule categories
   * - ``cdr_rx``, with the four lanes and eight SRAMs as cells
     - ``build/cdr_rx/final.gds`` (``8b29722b``)
     - 7 minutes (21:01:46 to 21:08:32 UTC)
     - 0 in all 31 rule categories

The deck ran in its default deep mode, so the lanes' nets and the top's are
joined through the hierarchy. The top's layout holds 402 ``sg13g2_antennanp``
cells, placed beside each lane input and beside each gate that a lane drives
before global routing (``flow/cdr_rx/config.tcl``); the lane holds none.

The first attempt gave the report a relative path. The deck saved it against
the layout's folder, failed to, and KLayout still ended with exit 0; the
check failed on the missing lane report. The script now passes absolute paths
and fails on any ERROR line of the log.

Bad cases
---------

``make antenna-strict-bad`` edits copies of the lane's report and refuses a
report with one Metal2 violation, one whose Metal2 ratio rule is renamed, and
a missing report. All three were refused.

Control
-------

``make antenna-strict-control`` writes a copy of the top's GDS without its
402 ``sg13g2_antennanp`` instances and must fail with violations. On the same
top layout (``8b29722b``) the stricter deck found 78, and the kit's own deck,
run on the same copy with KLayout outside any make target, found 8:

.. list-table::
   :header-rows: 1

   * - Rule
     - Stricter deck
     - Kit's deck
   * - Ant.b_Metal2
     - 6
     - 0
   * - Ant.b_Metal3
     - 8
     - 0
   * - Ant.b_Metal4
     - 16
     - 2
   * - Ant.b_Metal5
     - 16
     - 2
   * - Ant.b_TopMetal1
     - 16
     - 2
   * - Ant.b_TopMetal2
     - 16
     - 2

The ratios are cumulative, so a net that breaks the rule on one metal counts
again on each metal above it. The diodes are therefore needed: without
them the kit's deck reports 8 of the stricter deck's 78 items. The
control shows only these nets; the deck was not tried on other faults.

The check runs outside CI and ``make signoff``, since the top takes about
seven minutes.

Release 3.1
-----------

``make antenna-strict antenna-strict-bad`` ran in the release clone of
``f970e46`` on its layouts (lane ``final.gds`` md5 ``5794f85e``, top
``ebc8376b``), 559 s for both targets at 15:11 to 15:21 UTC on 2026-12-26.
Both levels gave 0 violations in all 31 rule categories, with no ERROR line
in KLayout's logs, and the three bad cases were refused::

  antenna_strict: pass: lane: 0 antenna violations under the stricter deck
  antenna_strict: pass: top: 0 antenna violations under the stricter deck
  antenna_strict: the check refused all three cases, as it must

The control with the top's antenna cells taken out was not run on 3.1.

The same targets ran in the release clone of ``10acf1f`` on the relaid top
(lane ``final.gds`` md5 ``1fe31ff8``, top ``c6559456``), 616 s for both targets
at 19:19 to 19:30 UTC on 2026-12-26: 0 violations at both levels in all 31
rule categories, no ERROR line in KLayout's logs, and the three bad cases
refused.
