Power of release 2.0
====================

Release 2.0 aims at a top power of at most 64.5 mW, 10% below release 1.3's
71.62 mW, as the sign-off measures it on the locked testbench's workload
run at the typical corner (``power_mw``). Each lane counts with the power of
its own sign-off run. The breakdown of release 1.3 is in :doc:`../doc/spec`
(Power and area) and ``doc/generated/power_1_3_*.rst``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Layout
     - Lane (mW)
     - Top's own cells (mW)
     - Top with lanes (mW)
   * - Release 1.3 (``make signoff-1.3``, the release tree)
     - 10.92
     - 27.95
     - 71.62
   * - Clock gates inferred in synthesis, high effort, 1.0 ns transition bound
       (lane of commit ``d6f9be0``)
     - 10.69
     - not run
     - 
   * - Shared tie cells, spare groups, the alignment control's status station
       loaded on a change (commit ``159129b``)
     - 10.46
     - 26.25
     - 68.09
   * - Elastic buffer entries see their data only when written (commit
       ``bb346f4``)
     - 8.94
     - 26.11
     - 61.86
   * - Lanes balanced against the top's registers, the top placed without
       the placer's own repairs (commit ``7cf6fc0``)
     - 8.94
     - 26.26
     - 62.03

Each figure is the ``power_mw`` of a whole sign-off run of that layout; the
top's own cells are its ``power/instances.tsv`` summed. The runs of
``159129b`` gave ``power_mw=10.462`` for the lane and ``power_mw=68.094`` for
the top, those of ``bb346f4`` ``power_mw=8.9398`` and ``power_mw=61.864``.
The two layouts of each level differ in more than the buffer change, since
each was built again from synthesis on.

At ``bb346f4`` the target of 64.5 mW was met with 2.64 mW to spare, 13.6% below
release 1.3; the whole sign-off run of ``7cf6fc0`` below gives 62.03 mW, 13.4%
below.
The tables of ``doc/generated/power_2_0_cdr_rx.rst`` and
``doc/generated/power_2_0_cdr_lane.rst`` sort the power of the run of
``7cf6fc0`` by unit
and class as ``doc/generated/power_1_3_*.rst`` do for release 1.3.

.. list-table:: The lane by class, release 1.3 against commit ``159129b``
   :header-rows: 1

   * - Class
     - 1.3 (mW)
     - ``159129b`` (mW)
   * - Registers on a gated clock
     - 1.718 (932)
     - 2.282 (1,234)
   * - Registers on a free clock
     - 3.939 (723)
     - 3.153 (424)
   * - Clock gates
     - 0.332 (149)
     - 0.412 (193)
   * - Clock tree
     - 2.149 (519 cells)
     - 1.889 (498 cells)
   * - Repeaters
     - 0.771 (1,789 cells)
     - 0.873 (1,570 cells)
   * - Other logic
     - 1.935
     - 1.733

The registers behind a gate still took 1.85 uW each, against 7.4 uW on a free
clock. In the elastic buffer, whose 790 gated registers took 2.09 mW, the
write buses reached the data pins of every entry, which the buffer change
then removed.

The first whole run of ``make signoff`` on a clean clone of ``ccba085``,
after the budget and repair changes of ``9e45794`` and ``7a405d5``, gave
8.947 mW for the lane and 62.015 mW for the top. The run of ``7cf6fc0``,
after the lane clock balance and the top's placement without the placer's own
repairs (``cdr_rx_2_0_hier.rst``), gave ``power_mw=8.94092`` for the lane and
``power_mw=62.0279`` for the top (``runs/make_signoff.rst``).

.. list-table:: Before and after, from the whole sign-off runs
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 2.0 (``7cf6fc0``)
   * - Top power, lanes included
     - 71.62 mW
     - 62.03 mW
   * - Lane power
     - 10.92 mW
     - 8.94 mW
   * - Top die
     - 3,628,838 um2
     - 3,514,118 um2
   * - Top cells placed
     - 222,425 um2 (``cdr_rx_seq`` in ``runs/signoff.csv``)
     - 222,366 um2
   * - Lane die, cells placed
     - 382,738 um2, 198,444 um2 at 53.4%
     - 382,738 um2, 196,904 um2 at 52.99%
   * - Placed cells, top and lane
     - 14,602 and 11,820
     - 14,055 and 11,357, spare cells included (108 and 81)
   * - Worst data transition, slow corner
     - 1.85 ns (``after_marker[1]`` at the top)
     - 0.808 ns at the top, 0.731 ns in the lane, bound 1.0 ns

At ``ccba085`` the top held 16,852 placed cells: the placer's own repairs
during global placement added about 4,600 repeaters for slews that the
spread cells of an overflowing placement showed. With those repairs left out
(``-keep_resize_below_overflow 0``) the sign-off counts 14,055 cells of
222,366 um2 at the top, against 16,852 of 244,919 um2 at ``ccba085``
(``cdr_rx_2_0_hier.rst``).

What each step did
------------------

Synthesis now puts registers that share a load enable behind the same
test-enabled clock gate, 4 to 8 registers a gate (``tools/synth.tcl``). The
lane's registers behind a gate rose from 932 to 1,234 and the top's from 341
to 501. Registers on a free clock cost 5.4 uW each in release 1.3's lane and
gated ones 1.8 uW, but a gated register's clock pin is only part of it: the
lane's 790 gated registers of the elastic buffer still took 2.09 mW, 2.6 uW
each.

The alignment control's status station copies the deskew units' slow
outputs every cycle. It now loads only when they differ, which they do in
1.9% of the workload's cycles, and synthesis gates its 168 registers and the
44 of the entry fields. The change costs 317 cells at the top.

The elastic buffer's entries took the write value ``write_first ?
first_write : second_write``, so the write buses toggled the data pins of all
64 entries in every written cycle, though only one or two load. The value is
now ``first_write`` masked by ``write_first`` or'ed with ``second_write``
masked by ``write_second``, which is 0 at every entry that is not written.
The cell count fell by 51, and the lane's power by 1.52 mW.

Tries not kept
--------------

* Smaller clock buffers: a lane's clock tree built from ``sg13g2_buf_2``,
  ``_4`` and ``_8`` alone, rooted at ``sg13g2_buf_8``, took 3.97 mW against
  3.41 mW for the default tree (``report_power`` with a default activity of
  0.1 at the slow corner, after the tree step, in a copy of the lane's
  database). More and longer chains of small buffers cost more than the
  large ones save.
* Synthesis weighted for power with the workload's activity: the estimate of
  synthesis fell by 2.3% for the lane, for 400 more cells and 3,000 um2, which
  the lane's area cannot spare. Not laid out.
* Load enables on the deskew units' marker records and fill, the ring root's
  pending and sticky words and the lane's comma search: synthesis gave them no
  gate, because their units are kept as modules at the top or their
  enables are optimised away.
* Holding the samples' hold delay cells to fewer by clocking the capture
  registers early: every way needs a lane clock pin, new RTL or a hold time
  from the front end (:doc:`../doc/design_review`, finding 44).
