Integration notes
=================

The block is delivered as the top ``cdr_rx``, a hard macro of 2964.00 x
1185.60 um with four placements of the hardened lane partition ``cdr_lane``
and eight two-port SRAMs. You connect it to the front end on the west three
quarters of the south edge and to the link layer at the east end of the same
edge. The register ring, the resets, ``ring_clk`` and the test pins enter on
the north edge above the east part.

Release 2.0 builds both levels from ``rtl/`` (``build/cdr_lane``,
``build/cdr_rx``). The pin orders and sides are those of the earlier
releases, and the die is 48.00 um narrower and 19.20 um lower than release
1.3's, so every pin's position moves. The pin table is generated from the
top's routed DEF (``make pin-table``), the insertion delays and the timing at
the pins by ``make integration-timing`` from the release layouts, and each
table names the layout that it was measured on. The flat timing (``make
flat-timing``) holds every lane budget in all four placements. The hand-off
set (``make handoff``) lists each file with the run and layout that made it
in its ``README``.

Pins
----

.. include:: generated/pins.rst

Every signal pin is a Metal2 rectangle of 0.20 x 1.00 um at the die edge on
the 0.48 um track grid. Reach each one on Metal2 from outside the block,
because the layers above it are closed over the block (see Supplies and top
layers).

Front end
~~~~~~~~~

Connect ``sample_l0`` to ``sample_l3`` bit for bit in the front end's pin
order. Lane 0 is the westmost bus and lane 3 the eastmost. Within each bus
bit 0 is the oldest sample of the cycle and lies at the west end, and every
bit stands directly below the ``sample_in`` pin of the same bit on its lane.
The block never permutes these pins, so the front end must deliver them in
this order.

While a lane's line is idle (electrical idle or an unplugged cable), the
front end must squelch that lane and hold its samples at one level. The loop
holds its frequency in words without transitions and restarts from the
centre of the accepted rates after 256 of them (:doc:`spec`). Noise or
glitches on an idle lane look like transitions, so they move the loop and can
keep the lane from reacquiring when the line returns.

Link layer
~~~~~~~~~~

The link pins run west to east at a pitch of 4.80 um from x = 2505.60 um:
``link_sym[0]`` to ``link_sym[71]``, then ``link_valid[0]`` to
``link_valid[7]``, then ``link_err[0]`` to ``link_err[3]``. Output lane ``i``
carries slot ``j`` on ``link_sym[9*(2*i+j) +: 9]`` with K in the top bit, valid
when ``link_valid[2*i+j]`` is 1, and ``link_err[i]`` marks a code or disparity
error in a valid symbol of that lane (:doc:`interface`). Every link output
leaves a register at the pins. The link layer must accept any valid pattern,
because holds at markers and the data-paced read leave gaps.

Other pins
~~~~~~~~~~

- The register ring enters and leaves on the north edge. You can chain other
  ring nodes outside the block, since a packet for a node number that the
  block does not own comes back unchanged.
- Tie ``scan_en`` and ``test_mode`` to 0 in functional use.

Supplies and top layers
-----------------------

``VDD`` and ``VSS`` are pins on TopMetal2 only. Each is a set of 16 horizontal
stripes of 2.20 um that run across the whole width of the block and reach its
west and east edges, at a pitch of 75.60 um for each net (the supply rows of
the pin table). A VDD and a VSS stripe therefore alternate every 37.80 um.
Connect your grid to these stripes on TopMetal2, at either edge or with straps
laid over them. The routed layout also carries short TopMetal1 pieces of the
same nets where the block's TopMetal1 stripes meet the north and south edges.
The abstract leaves them out, so do not connect to them.

The layers of the block carry the following:

.. list-table::
   :header-rows: 1

   * - Layer
     - In the block
     - In the abstract ``cdr_rx.lef``
   * - Metal1 to Metal5
     - the cells' rails and pins, the lanes and SRAMs, signal routing on
       Metal2 to Metal5, and Metal5 straps over the lanes and SRAMs
     - closed over the whole block
   * - TopMetal1
     - vertical VDD and VSS stripes of 2.20 um, 84 segments
       (``make handoff-views``)
     - each stripe as an obstruction
   * - TopMetal2
     - the horizontal VDD and VSS stripes, which are the supply pins
     - the supply pins

You must not route over the block on Metal1 to Metal5. The abstract leaves
TopMetal1 between the stripes and TopMetal2 between the supply stripes open,
and you can route there if your own grid leaves room, keeping the kit's
spacing to the block's shapes. The block sets no halo of its own, so keep the
Metal2 approach to each signal pin free.

The router writes the abstract with obstructions only where each layer holds
shapes, and with the TopMetal1 pieces in the supply pins. ``make handoff``
rewrites it with Metal1 to Metal5 closed whole, the TopMetal1 stripes as
obstructions and the supply pins on TopMetal2 alone, and then checks the result
(see Hand-off views).

Clocks
------

``core_clk`` is the front end's divided sampling clock, 6.667 ns on a 1.8 Gb/s
line or 7.5 ns on a 1.6 Gb/s line, and enters on the south edge at
x = 2251.68 um. The sample latches open on its falling edge, so its high phase
must last between about 0.7 and 6.4 ns at 6.667 ns; a 50% duty cycle is
assumed. ``ring_clk`` is the register ring's clock,
40 ns, asynchronous to ``core_clk``, and enters on the north edge. In scan
shift both clock pins carry the tester's 25 MHz shift clock.

Both clocks have their trees inside the block, so each register sees its clock
later than the pin. The timing models give that insertion delay on the clock
pins as their minimum and maximum clock tree paths, and your timer adds it
when it times the block with them. The table gives these paths for an ideal
edge at the pin, and a slower edge adds to them.

The insertion delays below are release 3.1's.

.. include:: generated/insertion_delay.rst

Models written from the router's nominal extraction (``make handoff-views``,
as release 1.0 was handed off) give less insertion delay, because that
extraction has under a third of the sign-off's wire resistance, its via
resistance being a tenth of the kit's.

The models are written without the top's own 5% derates, so that your own
derates apply to the top's part of each path once. The parts inside the lanes
come from the lanes' timing views and carry the lanes' 5% derates. The flat
timing reads the sign-off's extraction of both levels.

Launching the samples
~~~~~~~~~~~~~~~~~~~~~

Launch the samples from the ``core_clk`` edge as it arrives at the block's
pin. The block has allowed for its insertion delay. The table gives the
slacks timed from the pin, with the samples' input delay of 2.7 ns counted
from that edge, the link outputs' budget of 3.4 ns and no hold time asked of
the front end or the link layer (:doc:`interface`). Each sample input passes
a latch in the south band, clocked from the ``core_clk`` port ahead of the
tree, with two delay cells ahead of it, and the latch passes the word to its
lane half a cycle after the edge (:doc:`spec`, Sample capture).

The top's timing models hold each sample input to the latch's closing edge,
as the flow writes them (a setup arc on the rising edge of ``core_clk``). A
model written by a timer that cannot express the latch's time borrowing holds
the word to the latch's opening edge instead, and then asks for it by about
2.1 ns after the edge at 6.667 ns, under the 2.7 ns budget. Use the hand-off's
models, or time the samples flat with both levels' netlists and parasitics.

The table below is release 3.1's, at 6.667 ns. The sample inputs end at
the latches, which pass a word that arrives while they are open and borrow
the time, so their setup slack reads 0. The words reach the lanes with
+2.86 ns of setup slack from the pin at the slow corner (:doc:`spec`, Sample
capture).

.. include:: generated/pin_timing.rst

If your front end launches from a clock that reaches it later than the block's
``core_clk`` pin, the samples arrive later by the same amount, and you must
budget that lateness against the setup slack of the sample inputs. If it
launches from an earlier clock, the samples change earlier by that amount, and
more than their hold slack less the front end's own clock-to-output delay
breaks hold at the fast corner.

The link outputs leave their registers one insertion delay after the edge at
the pin. A link layer whose capturing clock runs earlier than the block's pin
must budget the difference against their setup slack. Their hold slack covers
the link layer's own hold time and a later capturing clock up to that sum.

Register ring
~~~~~~~~~~~~~

The ring ports have a budget of 20 ns on each side of the block on
``ring_clk``, half of its period (:doc:`interface`). Declare ``core_clk`` and
``ring_clk`` asynchronous in your constraints. Every crossing between them
lies inside the block, where each is a two-flop synchronizer or a handshake
whose data are held until the far side has taken them.

Resets
------

The resets are asynchronous at the pins and synchronized inside, each in its
own clock domain. Either can be asserted alone at any time. At power-up, when
you assert both together, keep ``core_rst_n`` low until ``ring_rst_n`` has
been low for its own minimum length. The lengths below are those of the
specification (:doc:`spec`, Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - First use after the rising edge
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles alone, 8 ``ring_clk`` cycles (320 ns) together
       with ``ring_rst_n``
     - samples are used from the 8th ``core_clk`` cycle
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles (320 ns)
     - a packet whose first word is presented in the 8th ``ring_clk`` cycle
       or later

The lengths count clock cycles, so both clocks must run while the resets are
low.

Bring-up
--------

After both resets, the block aligns by itself. ``ALIGN_CONTROL.enable`` is 1
from reset and the lane map is the identity. The first aligned output follows
within 4,200 cycles (31.5 us) of the resets at 7.5 ns and 4,500 cycles
(30.0 us) at 6.667 ns, and within 2,500 cycles (18.8 us) or 2,400 cycles
(16.0 us) of a lane's return after a loss, because the alignment waits until
every lane has recorded two markers one sequence number apart (see
:doc:`spec`, Acquisition time). If your line can corrupt a sequence number
while the block searches, allow 5,500 cycles (41.3 us) from the resets and
3,800 cycles (28.5 us) from a lane's return at 7.5 ns, and 5,800 cycles
(38.7 us) and 3,700 cycles (24.7 us) at 6.667 ns; no symbol of a wrong frame
is given as valid in either case. Read ``ALIGN_STATUS`` to see the state, and
``SKEW_L0`` to ``SKEW_L3`` for the fill of each lane at the last marker, which
is the lane's lead in symbols plus a few symbols of pipeline.
Sticky status bits are cleared by writing 1.

Spare cells
-----------

Both levels carry spare groups for metal-only changes. A group holds one
each of ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``,
``sg13g2_a21oi_1`` and ``sg13g2_mux2_1`` and a ``sg13g2_sdfrbpq_1`` clocked
from ``core_clk``, with their inputs on tie-lows of their own and the flop's
reset on a tie-high. Each lane has 9 groups on a 3 x 3 grid and the top 12 on
a 6 x 2 grid, each at the free stretch of a row nearest its grid point. The
cells are named ``spare_ROW_COLUMN_*`` and are held against repair. The
spare flops are in no scan chain, and a flop put to use joins the chain of its
clock only by a change of the chains. Their locations are in the floorplan
logs (``spares:`` lines of ``2_1_floorplan.log``).

Hand-off views
--------------

``make handoff`` collects the hand-off set in ``build/handoff``. It never
builds a layout or reruns a sign-off or project check. It stops with a list
of what is missing when a file is absent, and stops as well when a file
belongs to another layout than the one handed off. The layouts, the top's GDS
and the lane's views must be the files that the sign-off reports name, the
flat timing must be newer than both sign-off runs, and the bus plan report
must name the md5 of the top's DEF. Run ``make signoff`` first, which also
runs the flat timing and the bus plan. The target then writes the top's
abstract, timing models and flat GDS, and ends with a list of the files and
their sizes.

Each level's SPEF of each corner comes from the extraction that its Liberty
view of the same corner was written from (``flow/common/corner_spef.tcl``), so
your timing of the block with them agrees with the sign-off's. The lane's are
written with its corner views by ``make lane-mode-views``, the top's by ``make
handoff-corner-views``, which ``make handoff`` runs. ``make corner-spef-check`` compares them with the
sign-off's extraction. The target stops when a
level's corner folder names another layout than the DEF handed off, or when a
SPEF is older than that folder's ``layout.md5``. The router's nominal SPEF is
not in the set.

.. list-table::
   :header-rows: 1

   * - Folder
     - Files
   * - ``cdr_lane``
     - ``cdr_lane.v`` (routed netlist), ``cdr_lane_slow.spef``,
       ``cdr_lane_typ.spef``, ``cdr_lane_fast.spef``, ``cdr_lane.lef``
       (abstract, Metal1 to Metal4 closed), ``cdr_lane_slow.lib``,
       ``cdr_lane_typ.lib``, ``cdr_lane_fast.lib``, the shift-mode views
       ``cdr_lane_shift_slow.lib``, ``cdr_lane_shift_typ.lib`` and
       ``cdr_lane_shift_fast.lib``, ``cdr_lane.gds``,
       ``cdr_lane_func.sdc``, ``cdr_lane_shift.sdc``, and the port budgets
       ``cdr_lane_MODE_CORNER.budgets.sdc`` for both modes at the slow, typ and
       fast corners
   * - ``cdr_rx``
     - ``cdr_rx.v`` (routed netlist, lanes and SRAMs as instances),
       ``cdr_rx_slow.spef``, ``cdr_rx_typ.spef``, ``cdr_rx_fast.spef``,
       ``cdr_rx.gds`` (hierarchical, with the lanes and SRAMs
       as cell references), ``cdr_rx_flat.gds`` (every level flattened into
       the top cell), ``cdr_rx.lef`` (abstract), ``cdr_rx_slow.lib``,
       ``cdr_rx_typ.lib`` and ``cdr_rx_fast.lib`` (timing models),
       ``cdr_rx_func.sdc``, ``cdr_rx_shift.sdc``, and the port budgets
       ``cdr_rx_MODE_CORNER.budgets.sdc``
   * - ``reports``
     - the flat timing of both modes at both corners, setup and hold, from the
       mean clock arrival and from the clock pins (``flat/``), and the bus plan
       measurement (``bus_plan.rpt``)

``README`` lists every file of the set with the target or sign-off run that
wrote it, the layout that it belongs to (level and the start of its DEF's md5)
and the file that it was copied from. ``manifest`` lists the commit, the md5
of both levels' DEF files and the md5 of every file in the set.

The SDC files of each mode source the sign-off command's ``sdc.tcl``, which
sets the port budgets from the mean clock arrival once the clock tree is built.
The budget files hold what the sign-off read after that, written back by the
timer with every budget resolved, so you can read them without that command.
They exist only after a sign-off run of the level.

Each timing model is written in a session of its own with one corner loaded,
from the routed top and its extracted wires, with propagated clocks and the
functional constraints less their driving cell and derates. The lane's views
are written the same way (:doc:`floorplan`). ``make handoff`` then reads the
abstract and the three models back against the routed layout and stops unless
every signal pin is present with its direction and shape, both supply pins lie
on TopMetal2 alone, Metal1 to Metal5 are closed over the whole block, every
TopMetal1 stripe is an obstruction, and each model holds every port and the
insertion delay of both clocks.
``make handoff-bad`` shows that the target refuses a missing flat timing
folder, a sign-off report of another layout, the router's own abstract, an
abstract without ``core_rst_n`` and a lane corner folder whose ``layout.md5``
names another layout.

The insertion delay and pin timing tables are written by ``make
integration-timing``. It runs the flat timing again on the sign-off folders
of the release, writes the top's models where they are older than the
layout, and stops unless both DEF files are those that the sign-off reports
name, every flat log passed and is newer than both reports, and the models
were written from the top's DEF. ``make integration-timing-bad`` shows that
it refuses a log without its link line and a log older than the top's
sign-off report.

The pin table above is written by ``make pin-table`` from the routed DEF and
the functional constraints, and ``make pin-table-bad`` shows that the script
refuses a DEF with a pin it cannot read and a bus out of order.

What was not run
----------------

- The corner SPEF files of the set are checked against the layout that they
  were extracted from, not compared again with the sign-off's extraction by
  ``make handoff``. ``make corner-spef-check`` makes that comparison.
- The kit's own antenna deck counts a driver that a net reaches only through
  a higher metal, which can hide an antenna fault on a net that crosses a
  lane's edge. ``make antenna-strict`` runs a stricter variant, written at
  run time from the installed deck, on the lane's GDS and the top's GDS of
  release 2.0, and found no violation in either (``runs/antenna_strict.rst``).
  Your chip-level check sees the block's pins with your own wiring, which
  that run did not hold. The abstract's pins carry the router's
  antenna values, so your router can repair your own nets into the block.
- The top's timing models cover the functional mode only. Scan shift has
  its constraints, budget files and flat reports, but no model. The lane has
  a view of each mode, written from that mode's constraints, and ``make
  hier-flat`` holds each within 50 ps of flat timing.
- The timer leaves path exceptions with ``-through`` or ``-to`` out when it
  writes a model, so a model may be tighter than the block where such an
  exception reaches a port.
