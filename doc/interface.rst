Interface
=========

This page gives every port and register of the receive core and what you see
at them. Rules of the line, the loop and the buffers are in :doc:`spec`.

Top ports (``cdr_rx``)
----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 6.667 ns (1.8 Gb/s line) or 7.5 ns (1.6 Gb/s line)
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 40 ns
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring domain reset, active low
   * - ``sample_l0`` .. ``sample_l3``
     - in
     - 48 each
     - ``core_clk``
     - front-end samples of lanes 0 to 3, oldest at bit 0; held at one
       level while the lane's line is idle
   * - ``link_sym``
     - out
     - 72
     - ``core_clk``
     - symbols: ``link_sym[9*(2*i+j) +: 9]`` is output lane ``i``, slot ``j``,
       with K in the top bit
   * - ``link_valid``
     - out
     - 8
     - ``core_clk``
     - ``link_valid[2*i+j]`` marks that symbol valid
   * - ``link_err``
     - out
     - 4
     - ``core_clk``
     - a valid symbol of output lane ``i`` has a code or disparity error
   * - ``ring_data_in``, ``ring_frame_in``
     - in
     - 8, 1
     - ``ring_clk``
     - register ring input
   * - ``ring_data_out``, ``ring_frame_out``
     - out
     - 8, 1
     - ``ring_clk``
     - register ring output
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5, 5
     - chains 0 to 3 ``core_clk``, chain 4 ``ring_clk``
     - scan chains, ``scan_out`` is 0 until stitching

All outputs are driven from registers. Inputs are registered before any logic,
except ``scan_en``, ``test_mode`` and the resets.

Port timing
~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
   * - ``sample_l*``
     - input delay 2.7 ns (abutting front end)
   * - ``link_*``
     - output delay 3.4 ns
   * - ``ring_*``
     - input and output delay 20 ns on ``ring_clk``

The front end launches the samples from ``core_clk`` at its own pin, and the
top's and the lane's clock trees then delay the clock to the input registers.
That insertion delay is not allowed for by the mean-arrival budget, so the
sample and link ports are also timed against the ``core_clk`` pin with the
propagated insertion delay at both corners (see :doc:`design_review`). The
clock reference of the sample and link ports is the ``core_clk`` pin of
``cdr_rx``. From release 3.0, each sample pin has a latch in the south band,
transparent while ``core_clk`` is low and clocked from the ``core_clk`` port
ahead of the tree, which passes each word to the lane half a cycle after the
edge (:doc:`spec`, Sample capture). The front end is asked for no hold time
after its clock edge at either speed grade. The sample path then uses the
falling edge of ``core_clk`` as well: at 6.667 ns the layout allows a high
phase from about 0.7 to 6.4 ns, and a 50% duty cycle is assumed. The sample
and link figures timed from the pin on the current layouts are in
:doc:`integration`.

Lane partition ports (``cdr_lane``)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``, ``ring_clk``
     - in
     - 1, 1
     - clocks
   * - ``core_rst_n``, ``ring_rst_n``
     - in
     - 1, 1
     - resets, synchronous to their clocks, active low
   * - ``sample_in``
     - in
     - 48
     - samples, oldest at bit 0
   * - ``sym_data``
     - out
     - 16
     - slot 0 in bits 7:0, slot 1 in bits 15:8
   * - ``sym_k``, ``sym_err``, ``sym_valid``, ``sym_marker``
     - out
     - 2 each
     - per slot: K, error, valid and marker flag
   * - ``sym_lock``
     - out
     - 1
     - comma and marker locked and elastic buffer reading
   * - ``ring_data_in``, ``ring_frame_in``
     - in
     - 8, 1
     - ring input (west end of the north edge)
   * - ``ring_data_out``, ``ring_frame_out``
     - out
     - 8, 1
     - ring output (east end of the north edge)
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5, 5
     - scan chains
   * - ``lane_id``
     - in
     - 2
     - static strap, ring node number minus 1

Every functional port of the partition is registered inside it at its
boundary.

Register ring
-------------

The ring moves 8 data bits and a frame bit per ``ring_clk`` cycle. A packet
is four words, with the frame bit set on the first only:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - 7
     - 1 for a write, 0 for a read
   * - 0
     - 6:3
     - 0 (a packet with other values passes every node unchanged)
   * - 0
     - 2:0
     - node: 0 is the top, 1 to 4 are lanes 0 to 3
   * - 1
     - 7:0
     - register address
   * - 2
     - 7:0
     - write data (passed on unchanged)
   * - 3
     - 7:0
     - read data, replaced by the addressed node

The packet passes the root, lanes 0 to 3 and the root again. Every node
delays it by one ``ring_clk`` cycle, so word 0 leaves ``ring_data_out`` 6
cycles after it entered ``ring_data_in``. Packets may follow each other with
no gap. A node replaces word 3 of a read with the register's value, and of a
write with the register's value after the write. Unused addresses read 0 and
ignore writes, and so do bits that a register's row does not list. A packet
to a node number 5 to 7 comes back unchanged.

A read-only readback wider than 8 bits is captured whole when its lowest byte
is read, and its higher bytes return that snapshot. ``FILL_LIMIT`` reads as it
stands.

Lane registers (nodes 1 to 4)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``LANE_ID``
     - RO
     - node
     - 2:0 node number
   * - 0x01
     - ``LOOP_CONTROL``
     - RW
     - 0x00
     - 0 freeze: integrators hold and the proportional path is off, but a
       restart after 256 words without transitions still acts
   * - 0x02
     - ``PROP_SHIFT``
     - RW
     - 6
     - 4:0 proportional gain shift
   * - 0x03
     - ``FREQ_SHIFT``
     - RW
     - 12
     - 4:0 frequency integrator gain shift
   * - 0x04
     - ``RAMP_SHIFT``
     - RW
     - 20
     - 4:0 ramp integrator gain shift
   * - 0x05
     - ``EB_LOW``
     - RW
     - ``EB_DEPTH/2 - 4``
     - 5:0 low fill threshold
   * - 0x06
     - ``EB_HIGH``
     - RW
     - ``EB_DEPTH/2 + 4``
     - 5:0 high fill threshold
   * - 0x07
     - ``LANE_STATUS``
     - RO
     - 0
     - 0 comma lock, 1 marker lock, 2 elastic buffer reading, 3 reload done
   * - 0x08
     - ``LANE_STICKY``
     - W1C
     - 0
     - 0 ``eb_overflow``, 1 ``eb_underflow``, 2 ``lock_lost`` (set by the
       comma aligner alone, an unlock of the marker tracker shows in
       ``MARKER_MISSES``), 3 ``idle_restart`` (the loop restarted after 256
       words without transitions, from release 1.2)
   * - 0x09, 0x0A
     - ``SYMBOL_ERRORS``
     - RO
     - 0
     - 16-bit count of symbols with an error, saturating
   * - 0x0B
     - ``SKIP_ADDED``
     - RO
     - 0
     - 8-bit count of additions, saturating
   * - 0x0C
     - ``SKIP_REMOVED``
     - RO
     - 0
     - 8-bit count of removals, saturating
   * - 0x0D
     - ``MARKER_MISSES``
     - RO
     - 0
     - 8-bit count of marker misses, saturating
   * - 0x0E
     - ``EB_FILL``
     - RO
     - 0
     - 6:0 elastic buffer fill
   * - 0x10 to 0x12
     - ``PHASE``
     - RO
     - 0
     - phase ``p`` (18 bits, LSB at 0x10)
   * - 0x13 to 0x15
     - ``FREQUENCY``
     - RO
     - 0
     - frequency ``f`` (24 bits, LSB at 0x13)

Top registers (node 0)
----------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``TOP_ID``
     - RO
     - 0x00
     - node number 0
   * - 0x01
     - ``ALIGN_CONTROL``
     - RW
     - 0x31
     - 0 enable, 1 restart (reads 0, writing 1 drops the alignment), 7:4
       ``miss_limit`` (consecutive bad intervals, 0 taken as 1)
   * - 0x02
     - ``LANE_MAP``
     - RW
     - 0xE4
     - bits ``2*i+1:2*i`` name the deskew lane of output lane ``i``
   * - 0x03
     - ``ALIGN_STATUS``
     - RO
     - 0
     - 1:0 state (0 ``IDLE``, 1 ``SEARCH``, 2 ``ALIGNED``), 7:4 lanes locked
   * - 0x04
     - ``TOP_STICKY``
     - W1C
     - 0
     - 3:0 ``deskew_overflow`` per lane (a fill of 500 while aligned, or a
       lead above 480 symbols as written that kept the alignment from
       starting), 4
       alignment dropped, 5 hold limit (a lane would have been held a 7th
       slot), 6 bad interval
   * - 0x05
     - ``FILL_OVER``
     - W1C
     - 0
     - 3:0 a lane's fill at a marker was above ``FILL_LIMIT``
   * - 0x06, 0x07
     - ``FILL_LIMIT``
     - RW
     - 496
     - 8:0 fill bound checked at every aligned marker
   * - 0x08 to 0x0F
     - ``SKEW_L0`` .. ``SKEW_L3``
     - RO
     - 0
     - 9-bit fill of each lane at the last aligned marker (two bytes a lane)
   * - 0x10 to 0x13
     - ``MISSING_MARKERS_L0`` .. ``L3``
     - RO
     - 0
     - 8-bit count of hold limits at which the lane had not presented its
       marker, saturating
   * - 0x14
     - ``BAD_INTERVALS``
     - RO
     - 0
     - 8-bit count of bad intervals, saturating
   * - 0x15
     - ``ALIGN_STARTS``
     - RO
     - 0
     - 8-bit count of entries to ``ALIGNED``, saturating

Read-only status and counters live in the core domain and reach the ring side
as snapshots by handshake, a few ``ring_clk`` cycles old. Sticky bits collect
every event between snapshots, so none is lost. Writable registers are held
in the ring domain and copied to the core side by handshake. The copy takes
effect a few cycles later as one set.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Ring write and core-side reload in the same cycle
     - The reload copies the register set as it stands when the copy starts.
       A later write starts another copy, so the core ends with the latest
       value.
   * - Deskew read and write on one SRAM word
     - Never happens. The alignment is entered only with every lead within
       480 symbols as written, and a fill of 500 drops it before the
       pointers can meet.
   * - Lane map change in mid-traffic
     - Held in the register, used at the next entry to ``ALIGNED``.
   * - Gain or threshold change in mid-traffic
     - Takes effect in one core cycle for all the copied registers together,
       after the handshake.
   * - Ring packet during ``ring_rst_n``
     - Dropped. ``ring_data_out`` and ``ring_frame_out`` are 0 from the 5th
       ``ring_clk`` cycle of the reset, once it has passed the synchronizer
       and the distribution stages.
   * - Ring packet during ``core_rst_n`` alone
     - Served. Writes land in the ring registers and reach the core with the
       reload. Core-side readbacks show the last snapshot taken before the
       reset, which the reset leaves whole, and their reset values once the
       snapshot after the reset has arrived.
   * - Marker and hold release in one cycle
     - Per slot, as in :doc:`spec`: the lanes present the marker together in
       the first slot in which all are at their marker.
   * - W1C write and a new event in the same cycle
     - The event wins, the bit stays set. For ``LANE_STICKY`` the event
       arrives with a snapshot, so a snapshot that carries it and a clear
       in the same ``ring_clk`` cycle leave the bit set, ``idle_restart``
       included.
   * - W1C write of ``idle_restart`` while the loss goes on
     - The bit clears and is set again by the next snapshot, a few
       ``ring_clk`` cycles later, because the loop restarts in every word
       without transitions. A bit that is set again after a clear shows
       that the loss went on within one snapshot interval before that
       snapshot: the line can have returned up to one interval (about 6
       ``ring_clk`` cycles) before the bit is read as set again.
   * - ``core_rst_n`` alone during a loss
     - The count of words without transitions starts again at 0, so
       ``idle_restart`` is collected again only after 256 more words without
       transitions after the reset. A bit already set in ``LANE_STICKY``
       stays set, because the ring side is not reset. Events that the core
       side has collected and that no snapshot has yet brought to the ring
       side are lost with the reset, for every bit of ``LANE_STICKY``.
   * - ``ring_rst_n`` alone during a loss
     - ``LANE_STICKY`` is cleared by the reset, ``idle_restart`` included.
       The first snapshot after the ring side leaves reset sets every bit
       whose event the core side collected since the last snapshot that
       reached the ring side before the reset, so ``idle_restart`` is set
       again if the loss still goes on, and also when the loss ended within
       that last snapshot interval before the reset.
   * - ``LANE_STICKY`` read just after a reset
     - After ``ring_rst_n``, a read presented in the 6th ``ring_clk`` cycle
       or earlier is dropped (:doc:`spec`, Resets). The register holds 0
       from the reset until the first snapshot after it, which can arrive
       before the first read that is taken reaches the lane. That read
       therefore returns 0 when no event was collected, and can return
       ``idle_restart`` set while a loss goes on. After ``core_rst_n``
       alone, reads are served throughout and return the bits as they were
       before the reset until a clear or a new snapshot changes them.
