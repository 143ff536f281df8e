Lane budgets in the flat top
============================

The lane ``cdr_lane`` is signed off against port budgets that count from the
mean clock arrival at its own registers (``[[timing.port]]`` in
``signoff/cdr_lane.toml``). This run checks, on the flat design of the routed
top and its four routed lanes, whether the top keeps its share of every
budget at every placement. The method is given in ``doc/floorplan.rst``,
"Budgets in the placed lanes". In short, an input's share is its arrival at
the lane cell behind the pin less the lane's mean clock arrival, and an
output's share is the delay from the lane's driving cell to the capturing
register, with that register's setup or hold time, less the capturing
clock's offset from the lane's mean.

Command and inputs
------------------

``make flat-timing`` and ``make flat-timing-bad`` were run on the working
tree on top of commit ``b724cb0`` on 2026-12-24, with ``scripts/flat_timing.py``,
``scripts/flat_timing.tcl``, ``scripts/lane_paths.tcl`` and the flat-timing
block of ``scripts/checks.mk`` changed. Both read the sign-off folders'
netlists and parasitics of these layouts:

.. list-table::
   :header-rows: 1

   * - Level
     - ``final.def`` md5
     - Sign-off folder
   * - ``cdr_lane``
     - ``4e068ce3c7dc9516812820db349ebde5``
     - ``build/signoff/cdr_lane``, 04:11
   * - ``cdr_rx``
     - ``a8977ec9edd3271b6060b67af912c932``
     - ``build/signoff/cdr_rx``, 04:43

The run starts eight sessions of OpenSTA, four at a time on one thread each,
and took about 1.5 minutes. The four sessions of the mean-arrival variant now also
time every pin of every lane group, and the script judges the rows against
the budgets. The pin-referenced sessions are unchanged.

Result
------

Every slack is positive. The worst setup slack is +0.568 ns (functional
mode, slow corner) and the worst hold slack +0.080 ns (shift mode, fast
corner). The budgets fail in every context::

  flat: budgets func slow: 13 groups on each lane, 10 misses
  flat: budgets func fast: 13 groups on each lane, 6 misses
  flat: budgets shift slow: 11 groups on each lane, 8 misses
  flat: budgets shift fast: 11 groups on each lane, 5 misses
  flat: FAIL

The latest share of each group and lane in functional mode is below, with
the budget's maximum. Shares over the budget are marked with an asterisk.
Shift mode gives the same figures for the functional groups.

.. list-table:: Latest top share (ns), functional mode
   :header-rows: 1

   * - Group
     - Max
     - Lane 0 slow
     - Lane 1 slow
     - Lane 2 slow
     - Lane 3 slow
     - Worst fast
   * - ``sample_in``
     - 3.2
     - 4.763 *
     - 4.765 *
     - 4.753 *
     - 4.795 *
     - 3.581 * (lane 3)
   * - ``sym_*``
     - 5.0
     - 1.277
     - 0.975
     - 0.727
     - 1.222
     - 0.492 (lane 0)
   * - ``core_rst_n``
     - 3.0
     - 3.085 *
     - 4.387 *
     - 2.167
     - 4.149 *
     - 1.648 (lane 1)
   * - ``ring_rst_n``
     - 20
     - 2.577
     - 2.546
     - 2.529
     - 0.841
     - 0.846 (lane 0)
   * - ``ring_data_in``
     - 20
     - 3.414
     - 1.338
     - 1.401
     - 1.325
     - 1.204 (lane 0)
   * - ``ring_frame_in``
     - 20
     - 1.927
     - 1.208
     - 1.252
     - 1.206
     - 0.653 (lane 0)
   * - ``ring_data_out``
     - 20
     - 1.992
     - 2.038
     - 1.983
     - 1.269
     - 0.776 (lane 1)
   * - ``ring_frame_out``
     - 20
     - 2.423
     - 2.463
     - 2.420
     - 0.803
     - 1.006 (lane 1)
   * - ``scan_in[3:0]``
     - 3.0
     - 5.584 *
     - 1.481
     - 1.681
     - 2.690
     - 3.877 * (lane 0)
   * - ``scan_out[3:0]``
     - 3.0
     - 1.381
     - 1.935
     - 3.059 *
     - 1.336
     - 1.145 (lane 2)
   * - ``scan_in[4]``
     - 20
     - 23.550 *
     - 2.466
     - 2.418
     - 2.455
     - 21.220 * (lane 0)
   * - ``scan_out[4]``
     - 20
     - 0.963
     - 1.286
     - 1.310
     - 1.253
     - 0.489 (lane 1)

``lane_id`` has no figures, because both bits are tied at the top on every
lane. The earliest shares are all above the minimum of 0, the lowest being
0.055 ns on ``scan_out[3:0]`` of lane 3 at the fast corner. In shift mode the
chains' own budget is 10 ns, which ``scan_in[4]`` of lane 0 misses with
13.550 ns (11.220 ns at the fast corner). ``build/checks/flat/budgets.rpt``
holds every row, with the worst setup and hold path of each group.

Causes
------

``sample_in``
  The samples pass three hold buffers of about 0.63 ns each between the
  top's input buffer and each lane (``hold9798`` to ``hold9800`` on
  ``sample_in[12]`` of lane 0). They were added for hold against the
  ``core_clk`` pin (``runs/cdr_rx_route.rst``, "Sample hold delay"). The
  budget of 3.2 ns was derived before them, from the top's 2.7 ns and 0.5 ns
  of wire.

``core_rst_n``
  The reset leaves the top's synchronizer (``core_reset_stage[1]``) through
  15 buffers and inverters to lane 1, which take 4.0 ns at the slow corner.

``scan_in[0]`` and ``scan_in[4]`` of lane 0
  The top's SDC gives these ports input delays of 3.0 ns and 20 ns, equal to
  the lane's budgets, so the top's own wire to lane 0 cannot fit.

``scan_out[0]`` of lane 2
  The path ends at the scan flop of lane 3, behind lane 3's delay gate on
  ``scan_in[0]``, and misses by 59 ps.

The lanes' setup and hold slack is positive on all these paths, so the misses
are a mismatch between the lane's sign-off budgets and the top's layout. Each
can be closed either by a larger budget and a new sign-off of the lane, or by
a shorter top path.

Bad inputs
----------

``make flat-timing-bad`` keeps its two earlier cases and adds two that time
one session (functional mode, slow corner) against a copy of the lane's
configuration. It passed, refusing all four::

  flat: case with the sym_* budget cut to 0.5 ns
  flat: FAIL: budget func slow: u_lane0 sym_*: top share 1.277 ns over the 0.500 ns budget at sym_data[1]
  flat: FAIL: budget func slow: u_lane1 sym_*: top share 0.975 ns over the 0.500 ns budget at sym_marker[0]
  flat: FAIL: budget func slow: u_lane2 sym_*: top share 0.727 ns over the 0.500 ns budget at sym_valid[0]
  flat: FAIL: budget func slow: u_lane3 sym_*: top share 1.222 ns over the 0.500 ns budget at sym_data[12]
  flat: case with a budget on the unconnected test_mode
  flat: FAIL: budget func slow: u_lane0 test_mode: no timed path through test_mode (setup), test_mode (hold)
  flat: the check refused all four cases, as it must

It took 3 min 31 s.

Rebuilt top
-----------

The top was rebuilt with the lane's new views while this record was written.
The same run on its layout of 06:48 (``final.def`` md5 ``a0e98b4c``), with
the router's own extraction read at both corners instead of the sign-off's,
still misses ``sample_in`` (4.778 ns), ``core_rst_n`` (3.686 ns),
``scan_in[3:0]`` (5.103 ns) and ``scan_in[4]`` (23.026 ns) at the slow
corner. ``scan_out[3:0]`` is within its budget there (2.043 ns). These
figures are indicative only, because those parasitics are not the sign-off's.

Not checked
-----------

- The typical corner, and the budgets in the pin-referenced sessions.
- The driving cell and the output load of the lane's own run. An input's
  share stops at the lane's input cell, so the ``sg13g2_buf_4`` delay that
  the lane's run adds after its input delay is left as margin. An output's
  share starts at the lane's driving cell, whose delay with the top's real
  load counts as the lane's part.
- Each pin's share is taken from its worst-slack path. Where a pin is reached
  by several paths of one clock, a later arrival on a path with more slack is
  not looked at.

Budgets raised
--------------

The misses above were closed on the lane's side. Each missed budget was
raised to the measured share with 0.2 to 0.4 ns of margin: ``sample_in`` to
5.2 ns, ``core_rst_n`` to 4.8 ns, ``scan_in[3:0]`` to 5.8 ns, ``scan_in[4]`` to
24 ns and ``scan_out[3:0]`` to 3.4 ns in functional mode, and ``scan_in`` to 14
ns in shift mode (``constraints/cdr_lane_*.sdc`` and
``signoff/cdr_lane.toml``, commit ``1e5c1b5``). The lane's flow then met them
with its core kept at the frozen 481.92 x 771.12 um; its setup slack at
sign-off fell from +1.269 to +0.422 ns, on ``scan_in[3]``.

On a clean clone of commit ``058c30b``, after both levels' whole sign-off
runs had passed, ``make target-checks`` printed::

  flat: budgets func slow: 13 groups on each lane, all within their budgets
  flat: budgets func fast: 13 groups on each lane, all within their budgets
  flat: budgets shift slow: 11 groups on each lane, all within their budgets
  flat: budgets shift fast: 11 groups on each lane, all within their budgets
  flat: PASS

The worst functional-mode shares were 4.893 ns on ``sample_in`` (lane 1,
budget 5.2), 2.655 ns on ``core_rst_n`` (lane 0, 4.8), 5.281 ns on
``scan_in[3:0]`` (lane 0, 5.8), 23.190 ns on ``scan_in[4]`` (lane 0, 24) and
2.515 ns on ``scan_out[3:0]`` (lane 2, 3.4). The lowest earliest share was
0.070 ns, on ``scan_out[3:0]`` of lane 3 at the fast corner. Flat setup WNS
was +0.660 ns at the slow corner and hold WNS +0.139 ns at the fast one. The
table in ``doc/floorplan.rst`` ("Budgets in the placed lanes") holds every
group.

Drivers without parasitics
--------------------------

Every flat session reported 176 drivers without parasitics. They are the
read data outputs of the eight deskew SRAMs
(``g_deskew[0..3].u_deskew.u_ram{0,1}.u_macro``,
``RM_IHPSG13_2P_256x16_c2_bm_bist``), 22 on each:

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Why no load
   * - ``A_DOUT[15:0]``
     - 128
     - Port A only writes. ``rtl/cdr_deskew_ram.sv`` leaves ``A_DOUT`` open.
   * - ``B_DOUT[15:10]``
     - 48
     - Each word holds a 10-bit symbol, and ``rtl/cdr_deskew_lane.sv`` registers
       ``ram_even_data[9:0]`` and ``ram_odd_data[9:0]`` only.

Each of these nets holds the SRAM pin alone, with no wire in the DEF
(``g_deskew\[0\].u_deskew._0049_`` on ``A_DOUT[15]``, for example), so the
extraction writes no entry for it. Nothing is timed through them, so they need
no parasitics. No tie cell and no loaded net is among them.

The count was only a note, so a loaded net that lost its parasitics would have
passed unnoticed. ``scripts/flat_timing.tcl`` now lists the unannotated
drivers by cell and pin and fails the session on any whose net has a load.
``make flat-timing`` (``CHECKS_BUILD=build/hv_checks``, on the working tree on
top of commit ``f653549`` and the release sign-off folders) passed, and every
session printed::

  flat: note: func slow mean: 176 drivers without parasitics, 176 of them without loads (RM_IHPSG13_2P_256x16_c2_bm_bist/A_DOUT 128, RM_IHPSG13_2P_256x16_c2_bm_bist/B_DOUT 48)
  flat: pass: func slow mean: 0 loaded drivers without parasitics

The slacks and budgets are as in the record above: setup WNS +0.660 ns at the
slow corner, hold WNS +0.139 ns at the fast corner in functional mode and
+0.131 ns in shift mode, and every group within its budget. ``make flat-timing-bad`` gained a case that gives the lane's slow SPEF
without its largest net. It passed, refusing all five cases in 4 min 39 s::

  flat: case with a loaded lane net cut from the parasitics
  flat: FAIL: func slow mean: 4 loaded drivers without parasitics: u_lane0/_12751_/X, u_lane1/_12751_/X, u_lane2/_12751_/X, u_lane3/_12751_/X

The hierarchical sessions of ``make hier-flat`` read the top's SPEF only and
still do not count its unannotated drivers.
