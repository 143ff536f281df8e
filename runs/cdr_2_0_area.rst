Lane and top outlines of release 2.0
====================================

Release 2.0 aims at a lane die of at most 360,000 um2 at 1:1.6 and 52%
utilization, and a top die of at most 3,520,000 um2 at 2.5:1 with lane
channels of at most 40 um. Release 1.3 has a lane of 491.52 x 778.68 um
(382,738 um2) and a top of 3012.00 x 1204.80 um (3,628,838 um2).

Lane
----

A lane die of 360,000 um2 at 1:1.6 is at most 474.24 x 756.00 um, a core of
464.64 x 748.44 um (347,755 um2). At 52% it holds about 181,000 um2 of placed
cells, and the project check allows 54%, 187,800 um2.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Synthesized cells, area (um2)
     - Placed cell area (um2)
     - Utilization in the 360,000 um2 core
     - Result
   * - Release 1.3
     - 10,054, 159,457
     - 198,444
     - 57.1%
     - the reference
   * - Clock gates inferred, high synthesis effort, shared tie cells, spare
       groups (commit ``159129b``)
     - 9,431, 155,744
     - 195,988 (52.74% of the 1.3 core)
     - 56.4%
     - missed; scan alone takes 155,744 um2 to about 179,800 um2 (1,658 flops
       at 14.5 um2 each)
   * - Elastic buffer at 48 entries, the plan's value (a copy of the tree)
     - 8,334, 137,709
     - not laid out (estimate 177,000)
     - about 51%
     - refused by the locked bench: its ``thresholds_lagging`` run writes
       thresholds of 40 and 48, so at 48 entries lane 2 can never remove a
       skip, and the run misses its alignment (no alignment 2 within 3,400
       cycles, ``deskew_overflow`` at a lead of 464)
   * - Elastic buffer at 56 entries (a copy of the tree)
     - not synthesized
     - not laid out
     - about 53.5% (estimate)
     - refused by the locked bench in the same run
   * - Elastic buffer at 60 entries (a copy of the tree)
     - not synthesized
     - not laid out (estimate 190,500)
     - about 54.8% (estimate)
     - the locked bench passes (4.801 symbols a cycle); ``mo-lead-bad`` no
       longer shows its test bug, because a lead of 480 then aligns, which
       the specification allows; and the outline would still miss

The estimates scale the placed area of the first row by the synthesized area
saved and the scan flops removed. None of the deeper buffers was laid out.

The lane therefore keeps the release 1.3 outline. The 360,000 um2 goal stands
in ``signoff/pending`` with the best figure, 382,738 um2; its cells take
52.99% of the core in the whole sign-off run of ``7cf6fc0`` (52.74% at ``159129b``). What
would meet it is a smaller elastic buffer, which needs the locked bench's
thresholds written relative to the depth, and the lead bound restated for a
lane whose thresholds sit above the others'.

Top
---

The top's height is the stack of the south band, a lane, the slot, two SRAM
rows with the strip between them and the north band, and its width is 2.5
times that. The south band carries the sample wires from the pins to the
lanes and the samples' port buffers and hold cells, about 12,000 um2 under
the four lanes. At 40 um it left most of its rows empty, so it is now 20 um,
five rows, which hold those cells at under a third of their area.

.. list-table::
   :header-rows: 1

   * - Layout
     - Die (um)
     - Area (um2)
     - Channels (um)
   * - Release 1.3
     - 3012.00 x 1204.80
     - 3,628,838
     - 20.16
   * - Release 2.0, commit ``159129b``
     - 2964.00 x 1185.60
     - 3,514,118
     - 20.16

``make check-targets`` passes on this layout (outline 2.5000:1, four lanes,
channels of 20.16 um). The routing of the narrower top is in
``runs/cdr_rx_2_0_route.rst``.
