Lane metal-only ECO for release 1.2
===================================

Release 1.2 adds ``LANE_STICKY`` bit 3, ``idle_restart``, to the lane. The
base layers of the 1.1 lane are frozen, so the new logic is built from the
spare cells that release 1.1 placed, and only Metal1 to Metal4 and their vias
change. The RTL change is ``eco/mo/cdr_lane.patch``, applied after the 1.1
patches to a copy in ``build/mo/source``.

How the ECO is built
--------------------

``make lane-mo`` runs two stages in ``flow/cdr_lane_mo/`` on the routed 1.1
lane (``build/cdr_lane_eco/3_3_fill.odb``, fill included):

.. list-table::
   :header-rows: 1

   * - Stage
     - What it does
     - Time (s)
   * - ``1_route``
     - opens an incremental global route, rewires the spares by the gate list
       ``flow/cdr_lane_mo/gates.tcl``, hangs each new flop on a clock leaf,
       ties its reset pin high, makes a scan flop of it with its group's
       multiplexer and stitches it into its clock's chain, removes the wires
       of every touched net, routes them globally and in detail (8 threads),
       and checks that no cell was added, removed, moved or resized
     - under 1
   * - ``2_final``
     - extracts, times both modes at both corners and writes ``final.def``,
       ``final.v`` and ``final.spef``
     - 3

The gate list names each spare cell, its pins and the nets of the 1.1 layout
that they join, with each gate's function above it. The netlist of the
patched synthesis (``build/mo/cdr_lane/1_synth.v``) is the reference: it has
the same three new registers, and ``make lane-mo-equivalence`` proves the
ECO netlist equal to it register by register and it equal to the patched RTL.
``make lane-mo-equivalence-bad`` moves one rewired pin to a wrong net and is
refused.

Two choices of the first version did not hold:

- The first gate list took the clear of ``events_collected[3]`` from
  ``net1378``, which the other collected events' logic seemed to use. The
  proof refused it (``events_collected[3]$_SDFF_PP0_:data``): ``net1378`` is
  the core reset alone, and the clear at a status capture is ``net767``.
- ``held_idle_restart`` first went on a gated clock of the held status.
  Every leaf of those gates but one of group 9 has the fanout limit of 8
  loads, and on that leaf the proof refused the gated flop against the RTL's
  enabled register (``held_idle_restart$_SDFFE_PP0P_:clock``). The flop now
  runs on the free ``core_clk``, and a multiplexer from group 1_2 holds it
  between captures.

- The first gate list decoded the write of address 0x08 in group 0_1, 250
  um from the ring logic. The path from ``ring_frame_in`` through it to
  ``sticky[3]`` became the worst of that port group (2.486 ns at the slow
  corner), and in shift mode the scan multiplexer's select blocks it in flat
  timing while the lane's view, written in the functional mode, keeps it. The
  hierarchical comparison then differed from flat timing by 0.371 ns on
  ``ring_frame_in`` and 0.323 ns on ``ring_frame_out`` in shift mode, against
  its bound of 0.05 ns (``make hier-flat``). Moving the decode to the nand2 of the
  near group 1_1, and the snapshot set, which no port reaches, to that of
  group 0_1, left 0.120 ns on ``ring_frame_in``. The decode now also takes the
  write qualifier ahead of its buffer (``_01532_`` in place of ``net750``),
  which takes 0.36 ns off the path, so it is no longer the port group's worst
  (17.55 ns of slack on the worst path against 17.38 ns through the decode,
  router's extraction). This was found only because the comparison's bound, applied at 1.1, was
  not yet applied at 1.2; a clean-clone ``make signoff`` of ``52ce1bf`` passed
  without it.

Result
------

The route left no violation and no antenna violation in one pass, so no
repair or antenna round was needed. The sign-off's frozen check on the 1.1
DEF found 0 cells added, removed, moved or resized and 50 nets rerouted in
the release run of ``33e3802`` in the project's checkout
(``runs/make_signoff.rst``). These are the 46 nets touched by the gate list,
28 of which had wires before, and 4 neighbours that the router routed again.
The route stage of ``make lane-mo`` counts them the same way (``mo: 50 nets
rerouted, 4 of them not touched by the gate list``) and lists them in
``reports/1_route.nets.rpt``. 18 spares were used (``doc/floorplan.rst``).

.. list-table:: Timing on the router's extraction (``flow: 6_final`` lines)
   :header-rows: 1

   * - Scene
     - 1.1 setup / hold (ns)
     - 1.2 setup / hold (ns)
   * - func slow
     - +0.423 / +0.416
     - +0.423 / +0.415
   * - func fast
     - +1.046 / +0.144
     - +1.046 / +0.144
   * - shift slow
     - +17.626 / +0.416
     - +17.552 / +0.415
   * - shift fast
     - +18.887 / +0.144
     - +18.853 / +0.144

The worst paths are those of release 1.1. The new registers' worst setup is
the core reset into ``held_idle_restart`` (+2.66 ns), and their worst hold
that of a scan input (+0.18 ns at the fast corner), from
``reports/6_final.new.rpt``. The shift-mode setup moved by the new chain
links and the moved loads of the write qualifier.
