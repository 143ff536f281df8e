Sample capture of release 3.0
=============================

Release 2.0 met the samples' hold from the ``core_clk`` pin with delay
cells: the front end launches a word at the pin's edge, and the lanes'
sample registers see that edge 0.79 ns later at the fast corner. The top held
744 delay cells beyond the port buffers on its 192 sample inputs (3 to 5 a
bit) and each lane 48, one a bit (``make sample-delay`` on the layouts of
``7cf6fc0``). At the slow corner those cells took most of the top's share of
the sample path, and the lane's budget left it 0.97 ns at 6.667 ns.

Release 3.0 puts a latch on each sample pin in the top's south band,
transparent while ``core_clk`` is low, and clocks it from the ``core_clk``
port ahead of the tree (:doc:`../doc/spec`, Sample capture). The lane's
registers take the word from the latch at the next rising edge, so no cycle
moves and the lane needs no hold delay. The target was at most one delay cell
a bit at the top and none in the lane.

Attempts
--------

All runs are the top's flow from the clock tree on, with the flow's hold
margin of 0.1 ns at the tree and 0.12 ns on extracted wires, on commits
``86ec001``, ``2bbbfbc`` and ``da54426``. Counts are from ``make sample-delay`` on the
routed netlist, beyond each input's port buffer.

.. list-table::
   :header-rows: 1

   * - Run
     - Latch gate edge, fast corner (ns after the port)
     - Delay cells at the top
     - In the lane
   * - Release 2.0, registers at the end of the tree
     - 0.79 (lane registers)
     - 744 (3 to 5 a bit)
     - 48
   * - One branch for all 192 latches, balanced by the tree builder
     - 0.38 to 0.40 at the tree
     - 549 at the tree (3 on 165 bits, 2 on 27: two
       ``sg13g2_dlygate4sd3_1`` and mostly a buffer)
     - 0
   * - One branch a lane, each with a root buffer at the port
     - 0.235 to 0.410 at the tree
     - 435 routed (2 on 142 bits, 3 on 49, 4 on 1)
     - 0
   * - The same with a root over the fanout limit split behind buffers
     - 0.245 to 0.315 extracted
     - 456 (2 on 120 bits, 3 on 72)
     - 0
   * - The same on the release layout, after the lane's budgets and clock
       balance moved (``da54426``)
     - 0.210 to 0.315 extracted
     - 407 (2 on 169 bits, 3 on 23)
     - 0

Cause
-----

At the fast corner the word changes 0.04 ns after the sample pin behind the
port buffer, and the latch needs it held until its gate closes, 0.21 to
0.32 ns after the port, plus 50 ps of uncertainty less the latch's hold time
of -0.04 ns: about 0.26 to 0.33 ns of delay, and 0.1 ns more for the flow's
margin. The longest delay cell of the library, ``sg13g2_dlygate4sd3_1``, gives
0.23 ns there, so every bit takes two, and the repair adds a buffer on some.
Lane 0's latches lie up to 2.2 mm from the ``core_clk`` pin, and the branch
needs about 0.3 ns to reach them. A single delay cell would do only with a
gate edge under about 0.2 ns after the port and no margin.

The pin view is the project's own check of the front end's launch. The
sign-off counts the samples' budget from the mean register arrival, and
there the latches hold by 0.89 ns with the same cells.

Result
------

The target stands in ``signoff/pending`` (``sample_delay_cells``) with the
release layout's 407 cells. The lane needs none, where release 2.0 had 48 in
each lane. The capture's margins are in
``build/cdr_rx/reports/6_final.samples.rpt``: hold at the latches +0.12 ns at
the fast corner from the pin, and at the lane pins the word arrives with
+2.40 ns of setup (slow, from the pin) and +0.57 ns (slow, from the mean),
and no earlier than 3.63 ns after the port.

Not tried: a clock branch on wider wires or a hand-built trunk along the
south band, which might take lanes 2 and 3 to one cell a bit but not lanes 0
and 1, and a smaller hold margin for the pin view alone, which the flow's
repair cannot give one group of endpoints.
