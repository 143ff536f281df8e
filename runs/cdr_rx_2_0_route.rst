Top global route of release 2.0
===============================

The first release 2.0 tops left 1 to 8 tracks of overflow in the strip of lane
3, between its two SRAM rows at x 1,756 to 1,951 um and y 965 to 1,022 um,
on Metal3 and Metal5, where release 1.0's flow had left none. Detailed routing
finished every time with no violation, but the flow starts detailed routing
only from a global route without overflow.

Cause
-----

The strips' horizontal demand rose. The region report of global routing
(``reports/5_1_global_route.regions.rpt``) gives:

.. list-table::
   :header-rows: 1

   * - Layout
     - Metal2 (um)
     - Metal3 (um)
     - Metal5 (um)
     - Overflow in the strips
   * - Release 1.0 flow, built by ``make signoff-1.3`` in the release tree
     - 31,397
     - 156,343
     - 204,255
     - 0
   * - Release 2.0 trial: commit ``cc1c645`` and the spare groups of ``159129b``
     - 40,483
     - 185,102
     - 219,666
     - 2 tracks on 2 edges
   * - The same without ``set_max_transition`` in the SDC
     - 36,998
     - 166,713
     - 212,475
     - 0
   * - The same with the release 1.3 synthesis script
     - 40,326
     - 181,678
     - 216,971
     - 0
   * - The same with tie cells of about one pin each (1,163 tie cells)
     - 
     - 
     - 
     - 2 tracks
   * - The same without spare groups
     - 41,511
     - 182,505
     - 216,308
     - 4 tracks on 3 edges

The 1.0 ns transition bound accounts for most of the rise. It repeats the
buses from the deskew units of lanes 0 to 2 to the lane order and the
alignment control in the east part, about 1.5 mm, and the repeaters stand in
the bottom rows of the strips, so these buses run through lane 3's strip at
its east end (for example ``rebuffer10004`` at x 1,438 um and
``rebuffer10005`` at x 1,998 um, both at y 973 um). The top has 534
``sg13g2_buf_2`` and 1,587 ``sg13g2_buf_1`` repeaters, against 96 and 1,429 in
release 1.0. Synthesis, tie cells and spare groups move the overflow between
0 and 4 tracks without changing the demand much.

Tries not kept
--------------

* A strip of 82.5 um with a north band of 7.7 um: the upper SRAM row then
  ends above the core (the north band must keep the die's 7.56 um core margin),
  and the die has no room to grow, since 2964.00 x 1185.60 um is already
  within 6,000 um2 of the 3,520,000 um2 goal.
* Putting the placer's buffers into the placement region of the cells that
  they join: 71 buffers joined, but the strips' repeaters come from later
  repair, after the regions are released, and the overflow stayed at 4
  tracks. The step is kept, because such a buffer belongs in its fence.
* Metal3 at 0.15 and Metal5 at 0.1: 2 tracks left once the alignment
  control's status station grew by 317 cells.

Fix
---

Metal3 and Metal5 carry no pin access in the strips beyond the repeaters', so
their routing reserve is lowered from 0.2 and 0.15 to 0.1 and 0.05
(``flow/cdr_rx/config.tcl``). The global route then ends with no overflow
(``Total 1826734 169297 9.27% 0 / 0 / 0``), and detailed routing with no
violation. The router still marks the tightest area, x 1,915 to 1,944 um and
y 965 to 994 um, at 120% of what detailed routing can fill, which that run
filled without a violation.
