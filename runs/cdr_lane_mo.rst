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

Result
------

The route left no violation and no antenna violation in one pass, so no
repair or antenna round was needed. The sign-off's frozen check on the 1.1
DEF found 0 cells added, removed, moved or resized and 51 nets rerouted (46
touched by the gate list, 28 of which had wires before). 18 spares were used
(``doc/floorplan.rst``).

.. list-table:: Timing on the router's extraction (``flow: 6_final`` lines)
   :header-rows: 1

   * - Scene
     - 1.1 setup / hold (ns)
     - 1.2 setup / hold (ns)
   * - func slow
     - +0.423 / +0.416
     - +0.423 / +0.416
   * - func fast
     - +1.046 / +0.144
     - +1.046 / +0.144
   * - shift slow
     - +17.626 / +0.416
     - +17.345 / +0.416
   * - shift fast
     - +18.887 / +0.144
     - +18.770 / +0.144

The worst paths are those of release 1.1. The new registers' worst paths are
the capture of the idle restart into ``events_collected[3]`` (setup +5.09 ns)
and the hold of their scan inputs (+0.18 ns at the fast corner), from
``reports/6_final.new.rpt``. The shift-mode setup moved by the new chain
links.
