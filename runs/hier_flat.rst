Lane views against the flat lane
================================

The top's flow times each lane as one cell, from the lane's timing views
``build/cdr_lane/views/cdr_lane_{slow,typ,fast}.lib``. These are now written
by ``flow/cdr_lane/views_lib.tcl`` from the lane's constraints without the 5%
derates, so that the top's own derates (``set_timing_derate`` in
``constraints/cdr_rx_func.sdc``) apply once to the lane's arcs. This run
checks that, and compares the hierarchical timing of the lane boundary with
the flat timing of ``make flat-timing``.

Command and inputs
------------------

``make hier-flat`` runs ``scripts/hier_flat.py``. For each mode and corner it
times the top twice in OpenSTA, with the same top netlist, top SPEF and SDC:

- hierarchical, with each ``u_lane`` instance as the view's cell
  (``scripts/hier_timing.tcl``), and
- flat, with the lane's netlist and its SPEF under each instance, as
  ``make flat-timing`` does.

Every pin of every lane port group (the groups of ``signoff/cdr_lane.toml``)
is timed in both, and the worst setup and hold slack of each group over the
four lanes are compared. The lane's part of the flat run's worst path is also
written both ways, as the view's arc in the hierarchical run and as the same
delay through the lane's cells in the flat one
(``scripts/lane_paths.tcl``). For a clock-to-output arc that is the delay
from the lane's clock pin to the cell that drives the output. For an input it
is the setup or hold value, that is the delay from the pin to the register
with its setup time, less the lane's own clock delay to that register.

It was run on the working tree on top of commit ``b724cb0`` on 2026-12-24,
with the views of the working tree's ``views_lib.tcl``, on these layouts:

.. list-table::
   :header-rows: 1

   * - Input
     - Files
     - md5
   * - Lane layout
     - ``build/signoff/cdr_lane``, ``build/cdr_lane/final.def``
     - ``4e068ce3c7dc9516812820db349ebde5``
   * - Top layout
     - ``build/signoff/cdr_rx``, equal to ``build/cdr_rx/final.def`` of 04:42
     - ``a8977ec9edd3271b6060b67af912c932``
   * - Lane views, 06:25
     - ``cdr_lane_slow.lib``, ``cdr_lane_fast.lib``
     - ``9a783d55``, ``a011fba0``

That top was built against the earlier views, which carried the derates. The
comparison does not depend on it, because both runs read the same top. The
run took 1 min 20 s with four sessions at once. ``make hier-flat-bad`` shows
that the comparison stops without the views and with a view whose cell is
not ``cdr_lane``.

Hierarchical against flat
-------------------------

Differences are hierarchical less flat, so a positive one means that the
hierarchical run is optimistic.

.. list-table:: Worst slack over the four lanes (ns), functional mode, slow corner
   :header-rows: 1

   * - Group
     - Setup, hierarchical
     - Setup, flat
     - Difference
     - Hold, hierarchical
     - Hold, flat
     - Difference
   * - ``sample_in``
     - 1.547
     - 1.525
     - 0.022
     - 2.205
     - 2.070
     - 0.135
   * - ``sym_*``
     - 5.291
     - 5.228
     - 0.064
     - 0.722
     - 0.784
     - -0.062
   * - ``core_rst_n``
     - 1.763
     - 1.732
     - 0.031
     - 2.638
     - 2.510
     - 0.128
   * - ``ring_rst_n``
     - 36.015
     - 35.988
     - 0.027
     - 1.730
     - 1.618
     - 0.112
   * - ``ring_data_in``
     - 35.133
     - 35.053
     - 0.081
     - 1.719
     - 1.751
     - -0.032
   * - ``ring_frame_in``
     - 35.392
     - 35.247
     - 0.145
     - 1.392
     - 1.449
     - -0.057
   * - ``lane_id``
     - tied at the top
     -
     -
     -
     -
     -
   * - ``ring_data_out``
     - 36.695
     - 36.399
     - 0.296
     - 1.606
     - 1.700
     - -0.094
   * - ``ring_frame_out``
     - 36.367
     - 36.123
     - 0.244
     - 1.392
     - 1.449
     - -0.057
   * - ``scan_in[3:0]``
     - 0.606
     - 0.569
     - 0.037
     - 1.655
     - 1.576
     - 0.080
   * - ``scan_out[3:0]``
     - 3.546
     - 3.446
     - 0.100
     - 0.668
     - 0.722
     - -0.054
   * - ``scan_in[4]``
     - 15.394
     - 15.313
     - 0.081
     - 2.568
     - 2.681
     - -0.113
   * - ``scan_out[4]``
     - 36.643
     - 36.401
     - 0.242
     - 2.496
     - 2.681
     - -0.185

.. list-table:: Worst slack over the four lanes (ns), functional mode, fast corner
   :header-rows: 1

   * - Group
     - Setup, hierarchical
     - Setup, flat
     - Difference
     - Hold, hierarchical
     - Hold, flat
     - Difference
   * - ``sample_in``
     - 3.333
     - 3.320
     - 0.013
     - 0.896
     - 0.851
     - 0.045
   * - ``sym_*``
     - 6.551
     - 6.524
     - 0.027
     - 0.250
     - 0.275
     - -0.025
   * - ``core_rst_n``
     - 5.177
     - 5.177
     - 0.000
     - 1.048
     - 0.979
     - 0.068
   * - ``ring_rst_n``
     - 38.446
     - 38.450
     - -0.003
     - 0.638
     - 0.582
     - 0.056
   * - ``ring_data_in``
     - 38.078
     - 38.088
     - -0.010
     - 0.656
     - 0.603
     - 0.053
   * - ``ring_frame_in``
     - 38.129
     - 38.127
     - 0.002
     - 0.530
     - 0.503
     - 0.027
   * - ``lane_id``
     - tied at the top
     -
     -
     -
     -
     -
   * - ``ring_data_out``
     - 38.514
     - 38.526
     - -0.013
     - 0.567
     - 0.570
     - -0.002
   * - ``ring_frame_out``
     - 38.380
     - 38.381
     - -0.002
     - 0.530
     - 0.503
     - 0.027
   * - ``scan_in[3:0]``
     - 2.966
     - 2.939
     - 0.028
     - 0.628
     - 0.588
     - 0.039
   * - ``scan_out[3:0]``
     - 5.865
     - 5.840
     - 0.026
     - 0.227
     - 0.244
     - -0.017
   * - ``scan_in[4]``
     - 18.222
     - 18.208
     - 0.014
     - 0.987
     - 0.928
     - 0.059
   * - ``scan_out[4]``
     - 38.564
     - 38.580
     - -0.016
     - 0.893
     - 0.881
     - 0.012


Shift mode gives the same differences in the groups that it shares with
functional mode (``build/checks/hier_flat/hier_flat.rpt``).

Derates
-------

The claim holds for the clock-to-output arcs and not for the setup and hold
arcs of the inputs. OpenSTA derates a cell's delay arcs with
``-cell_delay``, but a setup or hold arc is a timing check, which that derate
does not touch. The lane's input paths and its own clock tree behind an input
are therefore not derated at all in the hierarchical run.

The run was repeated once with the derates taken out of the functional SDC
(``grep -v '^set_timing_derate'``, given to ``scripts/hier_flat.py`` with
``--sdc func=FILE``). The lane's parts of the worst paths, at the slow
corner:

.. list-table:: Lane's part of the path (ns), slow corner
   :header-rows: 1

   * - Arc
     - View, derated
     - View, not derated
     - Flat lane, derated
     - Flat lane, not derated
   * - ``core_clk`` to ``sym_data[5]``, lane 0
     - 1.573
     - 1.498
     - 1.631
     - 1.554
   * - setup of ``sample_in[11]``, lane 3
     - 0.035
     - 0.035
     - 0.063
     - -0.006
   * - hold of ``sample_in[38]``, lane 3
     - -0.092
     - -0.092
     - 0.038
     - -0.041

The clock-to-output arc grows by exactly 5% with the derates in both runs
(1.4981 ns in the view's table, 1.5730 ns in the path), so the view carries no
derate of its own and the top's is applied once. The setup and hold arcs do
not move. At the slow corner the flat lane's derates add 0.069 ns to the
``sample_in`` setup value and 0.079 ns to its hold value, which the
hierarchical run leaves out. At the fast corner the same figures are 0.030
and 0.035 ns.

Other differences
-----------------

Parasitics inside the lane
  The views are written from the router's extraction
  (``build/cdr_lane/final.spef``), one file for every corner. The flat run
  reads the sign-off's extraction of each corner, which has other via
  resistances and scales capacitance by 1.12 at the slow corner and 0.88 at
  the fast one. Timed alone with the view's SDC, the lane gives 1.432 ns from
  ``core_clk`` to ``sym_data[5]`` at the slow corner with the router's SPEF
  and 1.492 ns with the sign-off's (0.627 and 0.652 ns at the fast corner).
  The change of extraction alone, 60 and 26 ps, is as large as the amount
  by which the view is faster than the flat lane in that arc (55 and 22 ps,
  not derated). It makes
  the outputs' setup optimistic, by up to 0.296 ns on ``ring_data_out``,
  where the path leaves one lane by a clock-to-output arc and enters the next
  by a setup arc that is also short of the flat lane's.

Insertion delay
  Each view holds its lane's clock tree in its arcs, at the clock slew that
  the top's tree gives at the lane pin, so both runs launch and capture from
  the same lane clock. The mean clock arrival that the top's SDC counts its
  port delays from is taken over the top's own registers in the
  hierarchical run (1.479 ns at the slow corner, 0.662 ns at the fast one)
  and over all registers in the flat run (1.493 and 0.683 ns). The top's
  ``core_clk`` port delays therefore start 14 ps (21 ps) earlier in the
  hierarchical run. For ``ring_clk`` the means are 1.066 and 1.113 ns at the
  slow corner, 47 ps apart, which is the whole difference of ``scan_in[4]``,
  taken by lane 0 from the top's port.

Pin capacitance and driving cell
  A view pin is a lumped capacitance (2.0 fF on ``sample_in[12]``), where the
  flat run sees the lane's wire and input cell. The views were written
  without ``set_driving_cell``, so both runs take the slew that the top's
  cells give at the lane pins. What remains on the inputs fed from the top's
  registers and ``core_clk`` ports, the slack difference less the arc
  difference, is at most 6 ps at the slow corner, so these two matter little
  here.

The hold differences follow the arcs. The inputs are optimistic in the
hierarchical run, by up to 0.135 ns at the slow corner and 0.068 ns at the
fast one, from the missing derates of the hold arcs. The outputs are
pessimistic by up to 0.185 ns, because the view's early clock-to-output times
are shorter than the flat lane's.

Not checked
-----------

- The typical view, and the top rebuilt with the new views. On the rebuilt
  layout of 06:48 (``final.def`` md5 ``a0e98b4c``), with the router's
  extraction of the top at both corners, the differences are within 71 ps of
  those above.
- The parasitics and the derates were not separated for each arc. Their sum
  is measured: on the lane-to-lane paths the slack difference is the sum of
  the two lanes' arc differences within 3 ps (``ring_data_out[0]`` of lane 1
  into lane 2: +0.296 ns against 0.138 and 0.156 ns).

Views with the lane's derates
-----------------------------

The run above showed that the top's cell-delay derates reach the views'
clock-to-output arcs but not their setup and hold arcs, so views written
without derates left the lane's input paths underated at the top. The views
are now written with the lane's 5% derates again (commit ``819f343``), and
the top's SDC times the lane cells at a cell-delay derate of 1.0, with the
reason under ``[timing]`` of ``signoff/cdr_rx.toml``. Each derate then counts
once on every arc.

``make hier-flat`` on a clean clone of commit ``058c30b``, after both levels'
sign-off runs, gave (functional mode, hierarchical less flat, worst over the
four lanes):

.. list-table::
   :header-rows: 1

   * - Group
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
   * - ``sample_in``
     - -0.035
     - +0.042
     - +0.001
     - +0.004
   * - ``sym_*``
     - +0.150
     - -0.006
     - +0.059
     - +0.005
   * - ``core_rst_n``
     - -0.059
     - +0.067
     - -0.040
     - +0.042
   * - ``ring_data_in``
     - +0.057
     - -0.010
     - -0.050
     - +0.052
   * - ``ring_data_out``
     - +0.301
     - -0.010
     - -0.019
     - +0.052
   * - ``scan_in[3:0]``
     - -0.027
     - +0.077
     - +0.003
     - +0.036
   * - ``scan_out[3:0]``
     - +0.092
     - +0.027
     - +0.022
     - +0.018
   * - ``scan_out[4]``
     - +0.252
     - -0.034
     - +0.005
     - +0.036

The input groups now differ by 60 ps or less, where the views without derates
had read ``sample_in`` hold 0.135 ns better than flat. What is left on the
outputs at the slow corner comes from the parasitics inside the lane: the
views are timed on the router's nominal extraction, while the flat run reads
the sign-off's maximum-RC extraction, 12% more capacitance. On
``ring_data_out[0]`` the view's clock-to-output arc is 1.649 ns against 1.874
ns through the flat lane, and on ``sym_data[12]`` 1.604 against 1.747 ns. The
hierarchical run is therefore optimistic by up to 0.30 ns on the lane's
outputs at the slow corner, all on paths with more than 5 ns of slack; the
sign-off of the top, which times the lanes by their views, is backed by the
flat run, which passes. Writing the slow view from a maximum-RC extraction
of the lane would remove most of it; it was not done.

Views from corner parasitics
----------------------------

The views above are timed on the router's own extraction, one file for every
corner, while the flat run reads the sign-off's extraction of each corner.
``scripts/views.mk`` now writes each level's parasitics and timing views per
corner:

- ``flow/common/corner_spef.tcl`` extracts one corner in OpenROAD from the
  level's ``final.def``, with the kit's ``rcx_patterns.rules`` and the cut
  resistances of the technology LEF, and scales every capacitance by 1.12 at
  the slow corner and by 0.88 at the fast one, as the sign-off does.
- ``flow/common/corner_view.tcl`` writes one corner's view in a session of its
  own, from the level's filled database and that corner's SPEF, in the same
  steps as ``flow/cdr_lane/views_lib.tcl``.

``make corner-lane-views``, ``make handoff-corner-views`` and ``make
corner-hier-flat`` run them. ``CORNER_OUT`` names the output folder, and
``CORNER_LANE_BUILD``, ``CORNER_LANE_DB``, ``CORNER_RX_BUILD`` and
``CORNER_RX_DB`` name the layouts, so that the same targets serve the ECO
layouts. The runs below were made on the working tree on top of commit
``f653549`` with ``CORNER_OUT=build/hv_views``, on the release layouts that
``build/signoff/cdr_lane`` and ``build/signoff/cdr_rx`` signed off
(``final.def`` md5 ``d0aff6e4`` and ``4746c025``).

Extraction
~~~~~~~~~~

The router's extraction cannot stand in for the sign-off's. Its database
keeps the platform's via resistances (2 ohms on Via1 to Via4, against the
LEF's 20), and its own extractor gives other capacitances even with the LEF's
values restored. OpenROAD's extraction, read from the DEF, matches the
sign-off's. ``scripts/compare_spef.py`` compares two SPEF files in total, net
by net and in the wire delays to every load of the five largest nets, timed in
OpenSTA.

.. list-table:: Lane, typical corner, against the sign-off's SPEF
   :header-rows: 1

   * - Extraction
     - Total capacitance
     - Total resistance
     - Largest net difference
     - Wire delays
   * - Router, as in ``final.spef``
     - +3.3%
     - -80.2%
     - +36.5%
     - up to 88%
   * - Router, with the LEF's via resistances
     - +3.3%
     - -0.4%
     - +36.5%
     - up to 7.2%
   * - ``corner_spef.tcl``
     - 0.000%
     - 0.000%
     - 0.001%
     - 0.000%

The router's wire delays are about half the sign-off's (16.9 against 39.5 ps
to the farthest load of ``_04574_``). ``make corner-spef-check`` passed at all
three corners of both levels, each within 0.1%. The slow corner of the lane
reads::

  spef: total capacitance 90.243 pF against 90.243 pF, +0.000%
  spef: total resistance 2014.711 kohm against 2014.711 kohm, +0.000%
  spef: 10016 nets of 1 fF or more, largest capacitance difference +0.001% on _07406_, 0 over 0.1%
  spef: largest wire delay difference over those loads 0.000%

The totals are 90.243, 80.574 and 70.905 pF for the lane at the slow,
typical and fast corners, and 179.757, 160.498 and 141.238 pF for the top.
The netlists written beside them are equal to the sign-off's ``final.v``.

Derates in the views' delay arcs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the corner parasitics alone, the outputs at the slow corner were still
80 to 100 ps optimistic in setup, and 50 to 120 ps optimistic in hold on the
outputs and on the inputs fed by another lane. The router's timing model takes the
SDC's derates into its setup, hold and pulse width checks but not into its
clock-to-output arcs and clock tree paths. A slow view written once with the
derates and once without them differs only in the checks. The tables of the
arc from ``core_clk`` to ``sym_data[12]`` are the same in both, and their early
and late groups differ by 1 ps, where the lane's own session times that path
0.16 ns apart (1.62 ns late, 1.46 ns early). Each lane view's
clock-to-output arcs therefore carried no derate at all, in the release views
too, while the top times the lane cells at 1.0.

``corner_view.tcl`` now scales those tables after writing the view, by the
late derate (1.05) in the late groups and the early one (0.95) in the early
groups that the model marks with an ``sdf_cond``, and likewise the maximum and
minimum clock tree paths. It stops if the SDC derates cells and nets apart,
because one table cannot carry both. The top's models keep the router's
tables, because their SDC copy drops the derates.

Hierarchical against flat
~~~~~~~~~~~~~~~~~~~~~~~~~

``make corner-hier-flat`` times the top with the corner views and fails any
group more than 50 ps from flat (``--within 0.05``). It passed in 1 min 25 s.
Differences are hierarchical less flat, worst over the four lanes, functional
mode. Before is the release views (``make hier-flat`` on the same layouts),
then the corner views without and with derated arcs.

.. list-table:: Slow corner (ns)
   :header-rows: 1

   * - Group
     - Setup before
     - Parasitics only
     - After
     - Hold before
     - Parasitics only
     - After
   * - ``sample_in``
     - -0.035
     - +0.022
     - +0.022
     - +0.042
     - -0.021
     - -0.021
   * - ``sym_*``
     - +0.150
     - +0.079
     - -0.005
     - -0.006
     - +0.084
     - +0.001
   * - ``core_rst_n``
     - -0.059
     - +0.002
     - +0.002
     - +0.067
     - -0.003
     - -0.003
   * - ``ring_rst_n``
     - +0.001
     - +0.001
     - +0.001
     - +0.015
     - -0.001
     - -0.001
   * - ``ring_data_in``
     - +0.057
     - +0.001
     - +0.001
     - -0.010
     - +0.073
     - -0.001
   * - ``ring_frame_in``
     - +0.026
     - +0.001
     - +0.001
     - -0.014
     - +0.050
     - -0.030
   * - ``ring_data_out``
     - +0.301
     - +0.090
     - +0.000
     - -0.010
     - +0.073
     - -0.001
   * - ``ring_frame_out``
     - +0.202
     - +0.085
     - +0.000
     - -0.014
     - +0.050
     - -0.030
   * - ``scan_in[3:0]``
     - -0.027
     - +0.022
     - +0.022
     - +0.077
     - +0.086
     - -0.003
   * - ``scan_out[3:0]``
     - +0.092
     - +0.080
     - -0.000
     - +0.027
     - +0.085
     - +0.000
   * - ``scan_in[4]``
     - +0.063
     - +0.047
     - +0.047
     - -0.008
     - +0.117
     - -0.000
   * - ``scan_out[4]``
     - +0.252
     - +0.099
     - +0.000
     - -0.034
     - +0.092
     - -0.001

.. list-table:: Fast corner (ns)
   :header-rows: 1

   * - Group
     - Setup before
     - Parasitics only
     - After
     - Hold before
     - Parasitics only
     - After
   * - ``sample_in``
     - +0.001
     - +0.029
     - +0.029
     - +0.004
     - -0.026
     - -0.026
   * - ``sym_*``
     - +0.059
     - +0.032
     - -0.003
     - +0.005
     - +0.035
     - +0.001
   * - ``core_rst_n``
     - -0.040
     - +0.002
     - +0.002
     - +0.042
     - -0.003
     - -0.003
   * - ``ring_rst_n``
     - -0.034
     - +0.001
     - +0.001
     - +0.030
     - -0.001
     - -0.001
   * - ``ring_data_in``
     - -0.050
     - +0.001
     - +0.001
     - +0.052
     - +0.028
     - -0.001
   * - ``ring_frame_in``
     - -0.041
     - +0.000
     - +0.000
     - +0.043
     - +0.024
     - -0.007
   * - ``ring_data_out``
     - -0.019
     - +0.035
     - +0.000
     - +0.052
     - +0.028
     - -0.001
   * - ``ring_frame_out``
     - -0.009
     - +0.032
     - -0.001
     - +0.043
     - +0.024
     - -0.007
   * - ``scan_in[3:0]``
     - +0.003
     - +0.028
     - +0.028
     - +0.036
     - +0.035
     - -0.001
   * - ``scan_out[3:0]``
     - +0.022
     - +0.033
     - -0.001
     - +0.018
     - +0.036
     - +0.001
   * - ``scan_in[4]``
     - -0.014
     - +0.016
     - +0.016
     - +0.071
     - +0.042
     - -0.001
   * - ``scan_out[4]``
     - +0.005
     - +0.038
     - +0.000
     - +0.036
     - +0.036
     - +0.000

Shift mode gives the same figures in the groups it shares, and 47 ps at most
on its own scan groups. The "parasitics only" columns come from the first
``make corner-hier-flat`` run, before the tables were derated, which failed
on 21 checks of both modes.

Every group is within 50 ps. What remains is not in the views:

- ``sample_in``, ``scan_in[3:0]`` and ``scan_in[4]`` setup (22 to 47 ps). The
  lane's arcs agree within 5 ps. The top's port delays count from the register
  nearest the mean clock arrival, and the hierarchical run sees only the top's
  registers: 1.505 against 1.522 ns for ``core_clk`` at the slow corner and
  0.674 against 0.699 ns at the fast one. For ``ring_clk`` the step is 47 ps,
  as in the first run above. The same offset makes ``sample_in`` hold 21 ps
  (26 ps) pessimistic.
- ``ring_frame_in`` and ``ring_frame_out`` hold at the slow corner (-30 ps,
  pessimistic). The view's hold arc of ``ring_frame_in`` is -0.083 ns against
  -0.026 ns in the flat lane.

Views for each mode
~~~~~~~~~~~~~~~~~~~

Release 1.3 writes the 1.2 lane's views for each mode, from
``constraints/cdr_lane_func.sdc`` and ``constraints/cdr_lane_shift.sdc``,
each corner and mode in a session of its own from the same corner
extraction (``make lane-mode-views``). The functional views are byte for
byte those of the 1.2 sign-off, and the lane's layout is unchanged. ``make
hier-flat`` times each mode of the top with that mode's views from release
1.2 on. ``make target-checks RELEASE=1.3`` on the 1.3 top's sign-off
folders:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Largest difference (ns)
     - Where
   * - func
     - slow
     - +0.049
     - ``scan_in[4]`` setup, ``u_lane0/scan_in[4]``
   * - func
     - fast
     - +0.016
     - the same pin
   * - shift
     - slow
     - +0.049
     - ``scan_in`` setup, ``u_lane0/scan_in[4]``
   * - shift
     - fast
     - +0.016
     - the same pin

The shift views bring ``ring_data_in[3]`` setup in shift mode at the slow
corner from 25 to 29 ps under flat timing with the functional views to
within 3 ps. The ``scan_in[4]`` difference, 1 ps under the bound in both
modes, comes from outside the lane's part of the path and the shift views do
not change it. Timed with the functional views in shift mode, the 1.2 top
passed too (+0.049 ns), because the two view sets differ by 45 ps at most on
one arc and no group's worst slack moves. The sign-off command takes a
block's Liberty per corner and not per mode, so its own shift-mode timing of
the top reads the functional views.

Checks of the checks
~~~~~~~~~~~~~~~~~~~~

Each of these passed, refusing its bad input:

- ``make hier-flat-bad`` from release 1.2 on also times shift mode with a
  shift view written from the router's nominal extraction: 16 shift groups
  break the bound, up to +0.219 ns on ``ring_data_out`` setup, and no
  functional group does, so each mode reads its own file.

- ``make corner-hier-flat-bad`` times the release views with the same bound
  in functional mode at the slow corner, and fails on 10 checks, from
  ``ring_data_out`` setup (+0.301 ns) to ``core_rst_n`` setup (-0.059 ns).
- ``make corner-spef-check-bad`` compares the router's ``final.spef`` of the
  lane with the sign-off's slow SPEF: total capacitance -7.8%, resistance
  -80.2%.
- ``make corner-lane-views-bad`` writes the slow view from a copy of the SPEF
  without its largest net, and the script stops on the one loaded driver
  without parasitics (``_12751_/X``).
- ``make corner-lane-views`` passes ``flow/cdr_lane/check_views.tcl`` on the
  corner views, and ``make handoff-corner-views`` passes the top's abstract and
  the three corner models through the check of ``flow/cdr_rx/abstract.tcl``.

Not checked
~~~~~~~~~~~

- The typical views. ``make hier-flat`` times the slow and fast corners only.
- The top rebuilt or signed off with the corner views. Their clock tree paths
  now carry the lane's derates, which the top's tree builder balances against.
- The ECO layouts, which were not built when these runs were made.
- The release views' clock-to-output arcs carry no derate, as shown above.
  The top's sign-off, which times the lanes by those views at a cell derate of
  1.0, therefore counts no derate on them. The flat run, which passes with
  +0.660 ns of setup and +0.131 ns of hold slack, does.
