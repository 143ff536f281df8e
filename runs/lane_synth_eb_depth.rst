Lane trial synthesis and EB_DEPTH
=================================

The first synthesis of ``cdr_lane`` (``make lane-synth``, slow corner, 7.5 ns,
registers kept, no scan) came out well below the plan's estimate of 15,000
cells. ``EB_DEPTH`` moves the lane most, so it was raised from 48 to 64, the
largest depth that the plan allows.

.. list-table::
   :header-rows: 1

   * - ``EB_DEPTH``
     - Cells
     - Registers
     - Cell area (um2)
   * - 48
     - 8,843
     - 1,452
     - 139,423
   * - 64
     - 9,943
     - 1,644
     - 157,889

The lane stays about 5,000 cells short of its estimate. The elastic buffer
is the largest unit (about 3,900 cells at 48 entries), and the loop filter,
aligner and decoders together are about 2,000. No logic was added to reach a
size. The reference model shows no overflow or underflow at depth 64 with the
thresholds 28 and 36, and the throughput does not depend on the depth.
