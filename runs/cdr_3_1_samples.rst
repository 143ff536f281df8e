Sample delay cells of release 3.1's top
=======================================

Release 3.1's first layout of the top (the release run of ``f970e46``) held
499 delay cells beyond the port buffers on the 192 sample inputs (2 on 125
bits, 3 on 41, 4 on 4, 5 on 22, the bits with four and five all on lane 0),
where release 3.0 had listed 407. The target is one a bit; it stays open,
but a later layout may not make the listed figure worse. This record traces
the cause and the runs of the mend. The release run of the mended layout is
in ``runs/make_signoff.rst``.

Trace
-----

Release 3.0's top was laid out again from commit ``5588196`` in a clean
clone (``make lane-views lane-mode-views rx-gds``); ``make sample-delay`` on
it gave 407 cells (2 on 169 bits, 3 on 23), the figure that release 3.0
listed, so the rebuilt layout stands for 3.0's. A script walked each lane's
latch branch on both final layouts, with the flow's corners and the final
extraction: cells, places, wire lengths and layers, and the arrival at each
stage at the fast corner. Times are after the rising edge at the
``core_clk`` port, fast corner.

.. list-table::
   :header-rows: 1

   * - Lane
     - Latches (x, um), 3.0
     - Gate, 3.0
     - Latches (x, um), 3.1
     - Gate, 3.1
   * - 0
     - 4.8 to 312.0
     - 0.305 to 0.315
     - 4.8 to 448.8
     - 0.335 to 0.345
   * - 1
     - 427.7 to 845.3
     - 0.305 to 0.315
     - 547.7 to 983.5
     - 0.285 to 0.295
   * - 2
     - 921.1 to 1335.8
     - 0.275 to 0.280
     - 1103.5 to 1469.8
     - 0.255
   * - 3
     - 1415.0 to 2028.0
     - 0.210 to 0.220
     - 1593.6 to 1969.9
     - 0.200

The sample ports, the lanes and their ``sample_in`` pins stand where they
stood (lane 0's ports at x 38.3 to 462.6 um in both). The core_clk port is
at x 2251.6 um on the south edge. What moved is where global placement put
the latches, and with it what the tree builder made of each branch:

- Lane 0, 3.0: the root buffer and two ``sg13g2_inv_16`` over three trunk
  segments of 633, 672 and 765 um, then an ``sg13g2_inv_16`` driving six
  ``sg13g2_inv_4`` leaves of eight latches over 320 um.
- Lane 0, 3.1: the root and three ``sg13g2_inv_16`` over four segments of
  471, 566, 510 and 458 um, an ``sg13g2_inv_8`` driving three more
  ``sg13g2_inv_8`` over 360 um, and eight leaves of five to seven latches
  (``sg13g2_inv_2`` and ``sg13g2_inv_4``): one level more, over latches
  spread across 444 um instead of 307.

The trunks run on Metal5. The tree builder estimates clock wires at
2.5 ohm/um (the platform's clock wire setting), where Metal5 has 0.68, so it
cut the trunk into more and shorter stages than the wire needs, and its
local tree follows the spread of the latches. The branch is therefore not
stable from one placement to the next: the same scripts gave lane 0 its
gate 0.03 ns later in 3.1 and lanes 1 to 3 theirs 0.01 to 0.02 ns earlier.

Runs
----

Each run is the top's flow on release 3.1's lane views and placement (the
synthesized netlist and placement stages came out as in the release run), in
a working tree of ``1f459f7`` with the change of its row. Counts are from
``make sample-delay`` on the final netlist; the stage counts from the same
script on netlists written from each stage's database.

.. list-table::
   :header-rows: 1

   * - Change
     - Gates, fast corner (ns)
     - Delay cells
     - Note
   * - Release 3.1 as released
     - 0.200 to 0.345
     - 499
     - tree 433, global route 497, ECO 499
   * - Branch built by hand: root at the port, trunk of ``sg13g2_inv_16``
       with segments of at most 700 um and an even number of repeaters, a
       driver at the lane's latches, one ``sg13g2_inv_4`` leaf for each
       eight latches in x order
     - lane 0 0.305 to 0.315, 1 0.275 to 0.285, 2 0.255 to 0.260, 3 0.200
       to 0.210
     - 500 (2 on 121, 3 on 47, 4 on 3, 5 on 21)
     - tree 431, global route 496, ECO 500; the lanes' mean ``core_clk``
       difference -0.049 ns at the slow corner at the ECO (bound 0.05)
   * - and two ``sg13g2_dlygate4sd3_1`` a bit before the tree's repair
       (three where the fast pin view was still short of 0.1 ns)
     - as above
     - not finished
     - stopped at the ECO: the lanes' mean ``core_clk`` difference
       -0.0504 ns at the slow corner
   * - and the balance sizes the cells below the heads of the top's own
       branches
     - as above
     - 468 (2 on 130, 3 on 48, 4 on 6, 5 on 8)
     - lanes' mean +0.006/-0.016 ns (slow/fast); the tree's repair added 34
       buffers and global routing's 35 on top of the planted 396
   * - and the paths held out of the repair at the tree and at global
       routing, latches judged in every scene
     - as above
     - 396 (2 on 180, 3 on 12)
     - the 12 third cells on lane 0, where the tree's estimate puts the
       gates 0.095 ns late; those bits held by +0.4 ns on the final wires
   * - and at most two a bit (commit ``3677460``)
     - lane 0 0.305, 1 0.285 to 0.290, 2 0.255 to 0.260, 3 0.200 to 0.210
     - 384 (2 on every bit, all ``sg13g2_dlygate4sd3_1``)
     - hold at the latches from the pin at least +0.17 ns (lane minima
       +0.17, +0.19, +0.22 and +0.27)

Causes
------

- The gate of lane 0's latches came late because the tree builder built its
  branch to the placement of the latches with an estimate of the wire that
  is 3.6 times Metal5's resistance. The branch built by hand gives each
  lane's gate no later than release 3.0's.
- The count did not follow the gate. Each stage's repair added cells to the
  sample paths on its own estimate: the tree's, with lane 0's gates 0.065 to 0.095 ns
  late, put in 431 to 433; global routing's added 64 to 65 and resized others, most of them
  buffers of 0.04 ns, up to five cells a bit; on the extracted wires the latches then
  held up to 0.19 ns beyond the ECO's margin. Two delay cells give 0.46 ns
  at the fast corner, and the farthest lane needs 0.40 ns on the extracted
  wires with the ECO's margin of 0.12 ns, so two a bit suffice.
- The lane balance was within 8 ps of its bound on release 3.1's layout; one
  size of the largest head moved the lanes' mean by 0.05 ns. The cells
  below the heads move it in smaller steps.

Result
------

The flow builds each lane's branch itself and puts two delay cells on each
sample bit before the tree's repair (``flow/cdr_rx/sample_clock.tcl``,
``flow/cdr_rx/cts.tcl``); ``make sample-delay-listed`` holds the count at
the listed 384. The target of one a bit stays open in ``signoff/pending``: a
single cell would do only with a gate under about 0.2 ns after the port and
no margin, and lane 3's latches, the nearest to the port, see it at 0.200 to
0.210 ns.
