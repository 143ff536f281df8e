Malchin-CDR receive core specification
======================================

The receive core recovers four 8b/10b lanes of 1.6 or 1.8 Gb/s from the
analog front end's 4x oversampled data, removes the skew between the lanes and
hands eight symbols per core clock cycle to the link layer. It is built on IHP SG13G2 as
two levels. The lane partition ``cdr_lane`` is hardened once and placed four
times. The top ``cdr_rx`` holds the eight deskew SRAMs, the alignment control,
the lane-order mux, the output register and the root of the register ring.

Ports, registers, the ring protocol and the outcome of requests that meet on
one resource are given in :doc:`interface`. The reference model is described
in :doc:`model`.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``core_clk``
     - 6.667 ns (150 MHz) on a 1.8 Gb/s line, 7.5 ns (133.33 MHz) on a
       1.6 Gb/s line
     - the front end's divided sampling clock, enters on the south edge
   * - ``ring_clk``
     - 40 ns (25 MHz)
     - register ring, asynchronous to ``core_clk``

Both speed grades take 48 samples a lane per cycle (4x oversampling of 12
bit periods), so the design works in cycles and the grades differ only in the
clock period. One netlist and one layout serve both: release 3.0 is signed off
at 6.667 ns and timed at 7.5 ns as well (`Speed grades`_).

The block has two modes. In ``func`` both clocks run at their own rates. In
``shift`` both clock ports carry the 25 MHz scan shift clock, ``scan_en`` is 1
and ``test_mode`` is 1. ``scan_en``, ``test_mode`` and ``lane_id`` are static
in each mode.

Line format
-----------

Every lane carries 8b/10b symbols at 160 Msymbol/s, 1.2 symbols per
``core_clk`` cycle at the nominal rate. Bit ``a`` of each 10-bit code is sent
first. The transmitter sends the same structure on all four lanes at once:
every 512 symbols (3.2 us) an alignment block of six symbols, followed by 506
payload symbols.

.. list-table:: Alignment block
   :header-rows: 1

   * - Position
     - Symbol
     - Meaning
   * - 0
     - K28.5
     - comma, start of the skip ordered set
   * - 1 to 3
     - K28.0
     - skip symbols, which the elastic buffer may repeat or drop
   * - 4
     - K28.3
     - lane marker
   * - 5
     - data symbol
     - marker sequence number, incremented by 1 (modulo 256) each interval

Payload symbols are data symbols, or the control symbols K23.7, K27.7, K29.7
and K30.7. K28.0, K28.3 and K28.5 are never sent outside the alignment block.
The running disparity follows the usual 8b/10b rules.

The front end delivers 48 samples per lane per cycle, oldest first at bit 0,
sampled at 6.4 GHz (four samples per nominal bit). The receiver accepts:

.. list-table:: Accepted line conditions
   :header-rows: 1

   * - Condition
     - Accepted range
   * - Frequency against 12 bit periods per ``core_clk`` cycle
     - 0.5% triangular down-spread at 30 to 33 kHz, plus a static offset of
       -300 to +300 ppm (line between 0.53% slow and 300 ppm fast)
   * - Edge jitter at the sampler
     - 0.30 UI peak to peak, each edge displaced independently and uniformly
   * - Lane-to-lane skew at the receiver's pins
     - 464 symbols (2.9 us) between the earliest and the latest lane

The skew limit leaves 36 of the 512 deskew slots for the elastic buffers'
fill difference, skip differences and the alignment's reaction time, so that
a deskew read and write never meet on one SRAM word (see Deskew).

Lane partition
--------------

Data flows from the sample pins on the south edge to the symbol pins on the
north edge. The loop runs beside stages 1 to 5.

.. list-table:: Lane pipeline
   :header-rows: 1

   * - Stage
     - Unit
     - Registered result
   * - 1
     - input register
     - 48 samples and the previous word
   * - 2
     - ``cdr_pick_shifter``
     - 11, 12 or 13 picked bits and their count
   * - 3
     - ``cdr_gearbox``
     - bit accumulator of at least 23 bits
   * - 4
     - ``cdr_comma_align``
     - two 10-bit codes, their valids and the comma lock
   * - 5
     - ``cdr_decode_8b10b`` (two)
     - two symbols with K, code error and disparity error
   * - 5
     - ``cdr_marker_track``
     - marker flag of each decoded symbol
   * - EB
     - ``cdr_elastic_buffer``
     - ``EB_DEPTH`` entries, up to 2 written and 2 read a cycle
   * - 6
     - lane output register
     - ``sym_*`` at the north edge

Transition vote
~~~~~~~~~~~~~~~

Transitions are counted between neighbouring samples of the current word and
between the last sample of the previous word and the first of the current one.
A transition between sample ``i-1`` and sample ``i`` is counted in class
``i mod 4`` (``i`` from 0 to 47, where sample ``-1`` is the previous word's
sample 47). The four 6-bit class counts are registered in stage 2. The input
register has no reset and loads the line during a reset too, so the first
word after a core reset is compared with sample 47 of the word that the line
gave in the cycle before, and the pick shifter's first window holds samples
of the line only.

In stage 3 the counts are taken relative to the sample offset ``s`` of the
phase select that picked the word. The ideal edge lies half way between two
picks, at sample ``s+2``. Classes
``(s+3) mod 4`` and ``s`` hold edges later than that, so the pick is early,
and classes ``(s+1) mod 4`` and ``(s+2) mod 4`` hold edges earlier than that,
so the pick is late. The registered phase error is

  ``e = count[(s+3) mod 4] + count[s] - count[(s+1) mod 4] - count[(s+2) mod 4]``

a signed 7-bit number. Every edge votes, so the loop locks with the edges
centred between the picks. A vote of only the two classes next to the pick
leaves the pick half a sample off centre, which cost about 0.1 UI of
jitter tolerance in the lane's loop test.

Loop filter
~~~~~~~~~~~

``cdr_loop_filter`` is a third-order loop: a proportional path and phase,
frequency and frequency-ramp integrators. All three integrators update in the
same cycle from the registered error ``e`` (stage 4):

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Unit of its LSB
     - Update
   * - ramp ``r``
     - 24 bits signed
     - 2^-24 sample per cycle per cycle
     - ``r += e * 2^(24 - RAMP_SHIFT)``
   * - frequency ``f``
     - 24 bits signed
     - 2^-16 sample per cycle
     - ``f += e * 2^(16 - FREQ_SHIFT) + (r >> 8)``
   * - phase ``p``
     - 18 bits, wrapping
     - 2^-16 sample
     - ``p += f + e * 2^(16 - PROP_SHIFT)``

Each product is a shift, so the gains are powers of two held in ring
registers. Shifts below the LSB truncate toward minus infinity. The ramp and
frequency integrators saturate at their ranges. The two integer bits of ``p``
are the sample offset ``s`` (0 to 3) of the bits that the shifter picks. A
wrap of ``p`` upward (a slow line) makes the shifter emit 11 bits in that
cycle and a wrap downward 13, else it emits 12.

The core side holds each gain as two one-hot selects, eight for the shift's
low three bits and four for its high two, decoded when a configuration copy
lands. Each product is then two levels of AND-OR gates on the integrators'
longest paths, where a 5-bit shift amount took five levels of multiplexers.
The selects load in the same cycle as the rest of the copy, so no update
moves (``make loop-gain`` compares them with the plain shifts for every error
and shift).

While the loop is frozen (``LOOP_CONTROL.freeze``, and always from a core
reset until the register reload is done) ``r`` and ``f`` hold, the
proportional path is off, and ``p`` advances by ``f`` alone. The restart
after a loss of transitions, described below, overrides the freeze: a frozen
loop that sees 256 words without transitions is loaded with the centre of
the range all the same, and sets ``idle_restart``.

``r`` and ``f`` also hold for every word without a transition in its 48
samples. The vote registers this beside ``e`` in stage 3, so the hold takes
effect in the same update as that word's error, which is 0. After 256 such
words in a row the loop restarts: ``f`` is loaded with 7,884, the centre of
the accepted line rates (-2,500 ppm), and ``r`` with 0, and both stay there
until the transitions return. A lane whose line goes idle (electrical idle
or a cable event) therefore resumes from the frequency and ramp that it
tracked after a short loss, and pulls in from the centre of the range after
a longer one, or after a loss during acquisition, when the held values may
be far from the line's. The 8b/10b code never runs longer than 5 bits, so
every word of a live line holds transitions, and the loop's behaviour with
transitions present is unchanged.

Every update that restarts the loop sets the lane's ``idle_restart`` status
(``LANE_STICKY`` bit 3, added in release 1.2). The restart is repeated in
every further word without transitions and in the first word in which they
return, so 256 words without transitions in a row set the status and 255
never do. A word counts as one without transitions when its 48 samples and
the last sample of the word before it all have one level. A loss in which
the line holds one level for N words therefore gives N words without
transitions when the line held that level before, and N - 1 when it did
not: a loss of 257 words always sets the status, one of 255 never does, and
one of exactly 256 sets it only when the held level equals the last sample
before the loss. A lane whose line is idle from a core reset sets it 256 words
after the reset, because the count of words without transitions starts at 0
with the reset. Any loss of 16 cycles or more also unlocks the comma aligner
and sets ``lock_lost`` (see `Acquisition time`_), so ``lock_lost`` without
``idle_restart`` marks a shorter loss or another unlock. The status reaches
``LANE_STICKY`` with the next status snapshot, like the lane's other sticky
bits (:doc:`interface`).

The front end must hold its samples at one level while the line is idle
(:doc:`interface`). Noise or glitches on an idle line look like transitions,
so the integrators move and the loop can leave its pull-in range.

.. list-table:: Default gains
   :header-rows: 1

   * - Register
     - Default
   * - ``PROP_SHIFT``
     - 6
   * - ``FREQ_SHIFT``
     - 12
   * - ``RAMP_SHIFT``
     - 20

The reference model chooses and checks these defaults (:doc:`model`).

The updated phase is registered again in stage 5 as the phase select, in four
replicas, each driving a quarter of the shifter's selects. The phase select of
stage 5 steers the shifter in stage 2. The loop latency from the sample pin to
the updated phase select is therefore 5 cycles, against the bound of 6.

Pick shifter, gearbox and comma alignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pick shifter takes every fourth sample of the 96-sample window (previous
and current word), starting at the sample offset ``s``, and emits 11, 12 or 13
bits, oldest first, with their count. The gearbox appends them to its
accumulator and hands the comma aligner a window wide enough for every 10-bit
alignment of two codes, with the number of codes in it as a two-bit
thermometer (bit k set when code slot k holds a code), which the aligner's
slots read without decoding.

The comma aligner searches every one of the 10 bit offsets for the comma
patterns ``0011111`` and ``1100000`` (bits ``abcdeif``). It searches bits of
the line only: code slot 0 also reads the chunk before it, so after a core
reset that slot is searched from the second chunk on. The aligner locks on
the first comma. While locked, a comma at another offset is counted, and the
aligner moves to that offset after two consecutive commas there with no comma
at the locked offset between them. 16 consecutive code errors also drop the
lock, whichever slot holds the 16th. In both cases the lane's ``lock_lost``
status is set. The aligner emits up to two
codes a cycle, so the stream is decoded without gaps.

8b/10b decoding
~~~~~~~~~~~~~~~

Two decoders work on the two codes of a cycle. The running disparity is
chained from the first decoder to the second in the same cycle, and from the
second to the first of the next cycle. A code that is not a valid 8b/10b code
gives a code error, and a valid code of the wrong disparity a disparity error.
Either sets the symbol's error flag, and a symbol with an error keeps the
decoded data as far as the code allows.

Marker tracking
~~~~~~~~~~~~~~~

The transmitter sends exactly 512 symbols between markers, and the decoders
see every symbol once, so the marker position is known by count. The marker
tracker locks on the first error-free K28.3 that directly follows an
error-free K28.0. From then on it flags every 512th decoded symbol as a marker
slot, whatever the symbol is. The K28.3 only confirms it: a flagged slot that
does not hold an error-free K28.3 counts a marker miss. Two consecutive misses,
or a move or loss of the comma lock, unlock the tracker, which then searches
again. A bit error in a marker therefore costs that one symbol, and a data
symbol corrupted into K28.3 does not move a marker.

The flag travels with the symbol through the elastic buffer and leaves on
``sym_marker``. The lane's ``sym_lock`` is 1 while the comma aligner and the
marker tracker are locked and the elastic buffer is reading.

Elastic buffer
~~~~~~~~~~~~~~

``cdr_elastic_buffer`` is a flop FIFO of ``EB_DEPTH`` entries (32 to 64,
default 64, see Size below). An entry holds the symbol, K, error, marker and skip flags. It is
written with the decoded symbols as they come and read at a fixed local
cadence of 6 symbols every 5 cycles: 2, 1, 1, 1, 1. The cadence counter is
free-running from the core reset, and the cadence counters of all four lanes
leave reset in the same cycle.

An error-free K28.0 that follows an error-free K28.5, or another such K28.0,
is a skip symbol. The buffer changes the number of skip symbols to
follow the line rate:

- When its fill is above ``EB_HIGH`` as a skip symbol arrives, that symbol is
  not written (a removal).
- When its fill is below ``EB_LOW`` while a skip symbol is the next to be
  read, that symbol is read again without advancing (an addition).
- At most 2 removals or 4 additions are made in one skip ordered set, and a
  set always keeps at least one skip symbol.

The first skip symbol of a set is never removed, and at most one removal
and one addition are made in a cycle. The limits cover 0.53% of 512 symbols
(2.7 additions) with margin. Reading
starts when the fill first reaches ``EB_DEPTH/2`` after the comma lock. When
the buffer runs empty while reading, it stops, sets ``eb_underflow`` and waits
for the centre again. A write into a full buffer is dropped and sets
``eb_overflow``. Each addition and removal counts in the lane's skip counters.
The depth only sets the tolerance to jitter and skip intervals, so the
throughput does not depend on it.

Lane output
~~~~~~~~~~~

Each cycle the lane gives up to two symbols on ``sym_*``, slot 0 first. In the
cadence's 2-symbol cycle both ``sym_valid`` bits are 1, and in the other four
only ``sym_valid[0]``.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Where
     - Function
   * - ``cdr_deskew_lane`` (four)
     - interface strip of each lane's SRAM pair
     - write pointer, writes of up to 2 symbols a cycle, marker records, read
       pointer, fill, read data registers
   * - ``cdr_deskew_ram`` (eight)
     - SRAM band
     - wrapper of the two-port SRAM: port A writes, port B reads
   * - ``cdr_align_ctrl``
     - east quarter
     - alignment state, sequence check, per-lane read and hold commands
   * - ``cdr_lane_order``
     - east quarter
     - lane-order mux and the output register at the south-east pins
   * - ``cdr_ring_root``
     - east quarter
     - ring root node and the top's registers
   * - ``cdr_reset_sync``, ``cdr_sync``, ``cdr_clock_gate``
     - where used
     - reset synchronizer, two-flop synchronizer, test-enabled clock gate

Deskew buffer
~~~~~~~~~~~~~

Each lane has 512 symbol slots in two ``RM_IHPSG13_2P_256x16_c2_bm_bist``
SRAMs. Slot ``n`` is word ``n >> 1`` of the SRAM selected by ``n[0]``. A word
holds the symbol (bits 7:0), K (8), error (9) and marker flag (10). Bits 15:11
are written as 0. ``A_DLY`` and ``B_DLY`` are tied to 1 and the BIST inputs are
inactive.

Every valid symbol from the lane is written to the next slot. The write side
records the slot and the sequence number of the last two markers. The read
side has its own pointer in slots. The two SRAMs of a lane are read at their
own addresses, so a lane can resume at either slot. The read data of every
SRAM is registered beside its pins with no logic in between, because the
SRAM's clock to output is 5.14 ns at the slow corner.

A lane's fill is the number of symbols written and not yet read. While the
block is aligned, a fill that reaches 500 drops the alignment at once and
sets the lane's ``deskew_overflow``. Reads and writes therefore never address
the same SRAM word in the same cycle, which the macro does not allow.

The alignment is entered only when no lane leads by more than 480 symbols as
written (see `Alignment`_), so a lane's fill stays below 500 while aligned.

Alignment
~~~~~~~~~

The alignment control has three states.

.. list-table::
   :header-rows: 1

   * - State
     - Action
     - Leaves when
   * - ``IDLE``
     - no reads, ``link_valid`` is 0, marker records are discarded
     - ``ALIGN_CONTROL.enable`` is 1 and every lane's ``sym_lock`` is 1
   * - ``SEARCH``
     - no reads, markers are recorded as they are written
     - every lane is paired and holds lane 0's newest marker as its newest
       record, and no lane leads by more than 480 symbols as counted (below)
   * - ``ALIGNED``
     - data-paced reads, per-slot marker alignment
     - a drop condition (below)

On entering ``ALIGNED`` each lane's read pointer is set to the slot of that
marker, and the lane map is taken from ``LANE_MAP``.

A lane's lead is counted in ``SEARCH`` from the marker records. In every cycle
the control looks for the sequence number of lane 0's newest marker, and of
its older one, in the two records of every lane. When every lane holds one of
them, each lane that holds it as its newest record counts the symbols that it
has written after that marker, and a lane leads by the difference between its
count and the smallest count. A lane that holds the marker only in its older
record has already written the next marker, so it leads by a whole interval.
The lanes write in the same cycles (the elastic buffers' common cadence), so
the count is exact for the symbols as written. Each strip counts up to 1,023
symbols after its newest marker, so that an interval lengthened by skip
additions does not wrap the count. The count differs from the lead at the
lanes' inputs by the difference of the lanes' elastic buffer fills. A buffer
restarts at its centre after a loss and its thresholds are set per lane, so
the fills can differ by up to 16 symbols.

A decision also needs every lane to be paired. A lane is paired when both of
its records hold a marker whose sequence number has arrived, and the newest
number is the older number plus 1 (modulo 256). The sequence number is the
symbol after the K28.3. It arrives with the marker only when the marker is
the first of two symbols written in one cycle, and in the next cycle
otherwise, which is the case for most markers. The records are cleared
in ``IDLE``, so a lane is paired from the second marker that it writes in
``SEARCH``.

The match and the counts are registered, and the control decides in the next
cycle, once for each of lane 0's markers, in the first cycle in which every
lane holds it. While any lane's newest record still waits for its sequence
number, the control takes no decision and looks again in the next cycle.
When the number arrives, this wait lasts one cycle. A lane whose number was
lost keeps the control waiting until that lane writes its next marker. The
decision depends on the lanes as follows.

.. list-table::
   :header-rows: 1

   * - Lanes in the cycle of the decision
     - Decision
   * - some lane is not paired
     - The marker is passed over. Nothing is aligned, no
       ``deskew_overflow`` is set, and lane 0's next marker is decided.
   * - every lane is paired, and some lane leads by more than 480 symbols as
       counted or holds the marker only in its older record
     - The marker is refused. The ``deskew_overflow`` status of each such
       lane is set, and the control decides again at lane 0's next marker.
   * - every lane is paired and holds the marker as its newest record, and
       no lane leads by more than 480 symbols as counted
     - The control enters ``ALIGNED`` at that marker.

A marker that is passed over or refused leaves the control in ``SEARCH``. No
slot is read there, so nothing is given as valid on ``link_valid``, and reads
and writes never meet.

The count lies within 16 symbols of the lead at the lane inputs, so the
limit of 480 as counted sets the two lead bounds of the specification:

- Alignment is guaranteed for every lead up to 464 symbols (480 - 16), the
  accepted skew.
- Refusal, with ``deskew_overflow`` set for the leading lanes at every
  marker decided while every lane is paired, is guaranteed for every lead
  above 496 symbols (480 + 16) up to about 1,020 symbols.
- A lead of 465 to 496 symbols can be aligned or refused, by the lanes'
  elastic buffer fills.

A lead of about 1,024 symbols or more is never aligned and sets no status,
because neither record of the leading lane holds the sequence number.

An aligned lead of up to 480 as counted keeps the fill below 500, so the drop
at a fill of 500 stays a guard that the accepted skew never reaches.

The pairing protects the search from a corrupted sequence number. A single
corrupted number breaks both pairs that hold it, the pair with the marker
before it and the pair with the marker after it. So while every lane is
paired, every record holds its true number, and every decision rests on true
sequence numbers only. After any single corrupted sequence number, in a
marker written during ``SEARCH`` or in the first aligned interval, no symbol
of a wrong interval is ever given as valid, and ``deskew_overflow`` is never
set for a lane whose lead is within 464 symbols. In ``SEARCH`` a corrupted
number only makes the control pass markers over, which delays the alignment
(see `Acquisition time`_). In the first aligned interval the sequence check below
counts a bad interval, and the alignment is kept while fewer than
``ALIGN_CONTROL.miss_limit`` intervals in a row are bad. Note that a
corrupted number on lane 0 makes two intervals bad, because the next
marker's number is compared with it.

Reads are paced by data. In every cycle the output has two slots. For each
slot in turn, every lane is in one of three conditions: at its marker (the
next slot to read is a marker slot), ready (it has a written symbol that is
not a marker), or empty. Then:

- If every lane is at its marker, all lanes give their marker in this slot.
- Otherwise, if some lane is empty, no lane gives a symbol in this slot or the
  rest of the cycle.
- Otherwise the ready lanes give a symbol, and the lanes at their marker are
  held, with their output slot not valid. Each slot in which a lane is held
  counts toward the hold limit of 6 slots.

So the least-filled lane sets the pace, a hold is repaid at once, and every
lane presents its marker in the same slot of the same cycle. A hold is bounded
by the largest skip difference, 6 slots (4 additions against 2 removals).

At every aligned marker the sequence numbers in the slot after the marker are
compared. The interval is bad when they differ between lanes or are not one
more than at the previous marker. ``ALIGN_CONTROL.miss_limit`` consecutive bad
intervals drop the alignment. Each lane's fill at the marker is captured for
the skew readback, and a fill above ``FILL_LIMIT`` sets that lane's
``fill_over`` status.

The alignment is dropped at once when one of the conditions below is seen:
no read is issued in that cycle, the state is ``IDLE`` in the next one,
``link_valid`` is 0 from the cycle after that, and symbols still in the read
pipeline are discarded. The conditions are:

- any lane's ``sym_lock`` falls,
- any lane's fill reaches 500 slots,
- a lane would be held a 7th slot (a hold of 6 slots is served), and the
  lanes that had not presented their marker count a missing marker,
- the bad-interval count reaches ``ALIGN_CONTROL.miss_limit``,
- ``ALIGN_CONTROL.restart`` is written, or ``enable`` is cleared.

All read pointers and marker records are then discarded, and the alignment
restarts from markers written after the drop. A lane that stops delivering
symbols therefore stops the output at once instead of letting the other lanes
overwrite unread slots.

Output to the link layer
~~~~~~~~~~~~~~~~~~~~~~~~

Output lane ``i`` carries deskew lane ``LANE_MAP.lane_i``. Its slot ``j``
symbol is ``link_sym[9*(2*i+j) +: 9]`` (K in the top bit, data below), valid
when ``link_valid[2*i+j]`` is 1. ``link_err[i]`` is 1 in a cycle in which a
valid symbol of output lane ``i`` carries a code or disparity error. Skip and
marker symbols are passed on as valid symbols. The output averages 4.8 symbols
per cycle while aligned.

Latency
-------

Residence in a buffer counts from the clock edge that writes a symbol into
the buffer's storage to the edge that reads it out. The pipeline latency is
the time from the sample pin to the link pin less the residence in the
elastic buffer and in the deskew SRAMs.

.. list-table::
   :header-rows: 1

   * - Latency
     - Stages
     - Cycles
     - Bound
   * - loop
     - input register, counts, error, integrators, select replicas
     - 5
     - 6
   * - pipeline
     - lane stages 1 to 5 and its output register (6), strip write register,
       SRAM write edge, SRAM read register, band station, output register (5)
     - 11
     - 16

The 11 cycles are the shortest path. A symbol whose last bit arrives early
in a sample word waits in the gearbox for the rest of its code, so the lane
part takes 6 to 8 cycles, and the latency test measures 11 to 13 cycles
(``make latency``). The remaining 3 cycles are kept for stations that placed
timing proves necessary.

Acquisition time
----------------

The first aligned output (``link_valid`` with every lane at the same marker)
follows the release of ``core_rst_n``, alone or together with
``ring_rst_n``, within the bound from reset below. After a lane has lost its
lock, it follows within the bound after a loss, counted from the first cycle
in which the lane's transitions are back, however long they were gone. Where
the transitions never stopped, as after a bit slip or two missed markers,
this bound counts from the event that unlocked the lane.

.. list-table:: Acquisition bounds
   :header-rows: 1

   * - Grade
     - From reset
     - After a loss
   * - 133 MHz (7.5 ns)
     - 4,200 cycles (31.5 us)
     - 2,500 cycles (18.8 us)
   * - 150 MHz (6.667 ns)
     - 4,500 cycles (30.0 us)
     - 2,400 cycles (16.0 us)

Each bound is the sum of the worst case of every step at the slowest accepted
line, 0.53% slow, where a frame of 512 symbols takes 429 cycles at either
grade. Only the loop's step differs between the grades, because a 30 kHz
sweep lasts 4,444 cycles at 7.5 ns and 5,000 at 6.667 ns:

.. list-table::
   :header-rows: 1

   * - Step
     - From reset, 7.5 ns
     - After a loss, 7.5 ns
     - From reset, 6.667 ns
     - After a loss, 6.667 ns
     - Worst case
   * - reset synchronizers and register reload
     - 100
     - 0
     - 100
     - 0
     - the loop stays frozen until the reload is done
   * - loop acquisition
     - 1,900
     - 300
     - 2,200
     - 200
     - the reference model's worst run rounded up to a hundred, plus 100
       (1,726 and 102 cycles at 7.5 ns, 2,053 and 72 at 6.667 ns, see
       :doc:`model`)
   * - comma lock
     - 858
     - 858
     - 858
     - 858
     - two frames, because an offset taken while the loop still slipped
       bits is left only at the second comma at the new offset
   * - marker lock and elastic buffer start
     - 31
     - 31
     - 31
     - 31
     - the K28.3 follows the comma by 4 symbols, and reading starts 32
       symbols later
   * - markers on all lanes
     - 1,268
     - 1,268
     - 1,268
     - 1,268
     - every lane must be paired, and the records are cleared until the
       search starts, so the lane that locked last writes two more markers,
       and the most delayed lane writes the second of them up to 480
       symbols as written later; an interval as written holds 512 symbols
       and up to 4 skip symbols that the elastic buffer adds, so the two
       intervals take 865 cycles and the lead 403
   * - pipeline
     - 16
     - 16
     - 16
     - 16
     - the pipeline latency bound
   * - sum
     - 4,173
     - 2,473
     - 4,473
     - 2,373
     - rounded up to the bounds above

The loop's step is the worst of 256 runs of the model for each line at each
grade: 32 start phases of the sweep with 8 seeds at each, at the accepted
0.30 UI pp of edge jitter, so that each start phase covers the worst of four
lanes. A run can hold a false lock far from the line's frequency for a while
and slip bits until it leaves it, which the step includes.

If your line can corrupt a sequence number, allow for a later first aligned
output. A single corrupted number (see `Alignment`_) stays in its lane's
records while that lane writes its next two markers, so at most two of lane
0's markers are passed over. A number corrupted to that of the marker two
later, on the lane that writes its markers last, also hides the marker
before it: that lane holds neither it nor the one before by number, so it is
never looked at. Any other lane writes the true number again before the
last lane writes that marker, so it is paired when the marker is decided.
The lanes therefore align at most three marker intervals later than without
the corruption, and at most two for any other value or lane. The three
intervals take at most 1,297 cycles at the slowest accepted line. You
then get the first aligned output within 5,500 cycles (41.3 us) of the
reset, or within 3,800 cycles (28.5 us) of a lane's return at 7.5 ns, and
within 5,800 cycles (38.7 us) or 3,700 cycles (24.7 us) at 6.667 ns (the
sums above plus 1,297, rounded up).

The bound after a loss holds for a loss of any length, including one during
acquisition, because the loop holds its integrators while the lane has no
transitions and restarts from the centre of the range after 256 words
(see `Loop filter`_). No core reset is needed, and the other lanes keep their
lock throughout. A loss of 16 cycles or more unlocks the comma aligner, so
``sym_lock`` falls, the alignment is dropped and the output stops until
every lane is back. A shorter loss can keep the lock, and the symbols lost
in it leave with their error flags set.

Resets
------

Both resets enter the top asynchronously, pass ``cdr_reset_sync`` in their own
domain, and reach every lane through the same number of register stages, so a
lane's reset ports are synchronous and every lane leaves reset in the same
cycle. Every register has a synchronous reset, except these:

- the deskew read-data registers, which must sit on the SRAM outputs with no
  logic between. Their valid flags are reset, so no unknown data is ever
  marked valid.
- the lane's input register, which loads the line during a reset too (see
  `Transition vote`_).
- the words that one clock domain holds for the other to load: the status
  that the lanes and the root hold for the ring side, and the register sets
  that the ring side holds for the core side. They change only when they are
  loaded under their handshake, so a reset of the holding side never changes
  words that the other side may be loading, and each loaded snapshot or set
  is one that was held whole.

In ``test_mode`` the synchronizers are bypassed.

A ``core_rst_n`` alone clears the datapath, the buffers, the alignment and the
core-side copies of the ring registers, which reset to the ring side's
defaults. The core then asks the ring side for a reload by handshake. The loop
stays frozen and the lane outputs not valid until the reload is done. Ring
registers and their values are kept.

A ``ring_rst_n`` alone returns the ring registers to their defaults and drops
any packet on the ring. The running core takes the defaults: the ring side
sends them to the core copies by the same handshake as a write. Status and
counters on the core side are kept.

Every clock gate is held open while its domain's reset is asserted, so that
gated registers see the synchronous reset. The ring root leaves reset one
cycle after the lanes' ring nodes, so the first packet after a reset reaches
every node.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Accesses accepted from
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles alone, 8 ``ring_clk`` cycles together with
       ``ring_rst_n``
     - samples are used from the 8th ``core_clk`` cycle after the rising edge
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - a packet whose first word is presented in the 8th ``ring_clk`` cycle
       after the rising edge, or later

The lengths cover two synchronizer stages, two distribution stages, the
lane's boundary register and, for the ring, the root's extra stage, with a
margin of two cycles for the synchronizer's uncertainty. Either reset may be
asserted alone at any time.

Cycles after a reset are counted from its rising edge, and the 1st cycle
ends at the first rising clock edge after it. A ring packet whose first word
is presented in the 6th ``ring_clk`` cycle or earlier is dropped: its frame
bit never returns and its write has no effect. The first packet taken is the
one presented in the 7th cycle, in every release phase simulated, so the 8th
cycle of the table keeps one cycle of margin.

When both resets are asserted together, as at power-up, ``core_rst_n`` must
stay low until ``ring_rst_n`` has been low for its own minimum length (8
``ring_clk`` cycles, 320 ns). The ring side's registers are cleared only when
the ring reset reaches them, about 5 ``ring_clk`` cycles after the pin, and a
core side that left reset earlier could take a register set from a ring side
that has not been cleared yet. A core side that leaves reset while a copy
request is already high takes that copy. The power-up order has cleared the
ring side by then, and after a core reset alone the set is the ring side's
own.

Test
----

The design has full scan with mux-D flops swapped in after the floorplan.
Chains 0 to 3 are on ``core_clk`` and chain 4 on ``ring_clk``. At the top each
chain runs through lanes 0 to 3 and then the top's own segment. No chain ends
on a synchronizer's first stage. Scan ports are declared in the RTL at both
levels. The lane's outputs are tied low until stitching, and the top's RTL
chains the lanes from ``scan_in`` to ``scan_out``. Clock gates are instantiated
through ``cdr_clock_gate`` (``sg13g2_slgcp_1``) with ``scan_en`` on the test
enable.

Size
----

The plan estimated the lane at 15,000 cells and the top's own logic at
10,500. ``EB_DEPTH`` moves the lane most, so it is set to bring the lane
nearest its estimate. Synthesis at the slow corner, before scan (``make
lane-synth rx-synth``), gave:

.. list-table::
   :header-rows: 1

   * - Level
     - ``EB_DEPTH``
     - Cells
     - Registers
     - Cell area (um2)
   * - ``cdr_lane``
     - 48
     - 8,843
     - 1,452
     - 139,423
   * - ``cdr_lane``
     - 64
     - 9,943
     - 1,644
     - 157,889
   * - ``cdr_rx`` own logic
     - 64
     - 6,724
     - 1,535
     - 122,810

``EB_DEPTH`` is therefore 64, the largest that the plan allows. The lane
stays about 5,000 cells below its estimate and the top about 3,800 below,
because the function needs no more. No logic is added to reach a size.

Release 2.0 keeps 64 entries. The testbench's ``thresholds_lagging`` run
writes a lane's thresholds as 40 and 48, which at 48 or 56 entries leaves
that lane unable to remove a skip, so the lane's lead passes the bound and
the run fails (``runs/cdr_2_0_area.rst``). At 60 entries the testbench
passes, and the lane would still miss its outline goal.

Power and area
--------------

Release 2.0 recovers power and area where the release 1.3 sign-off shows
them spent. ``make power-breakdown-1.3`` reads the release 1.3 sign-off's
power table of each level (the typical corner, on the testbench's workload
run) with its routed DEF, and sorts every cell by unit and by class:
registers behind a clock gate and on a free clock, clock gates, clock tree
cells, repeaters, hold delay cells, tie cells, SRAMs and other logic
(``doc/generated/power_1_3_cdr_rx.rst``, ``doc/generated/power_1_3_cdr_lane.rst``,
from the sign-off runs of the release tree). In short:

.. list-table::
   :header-rows: 1

   * - Where
     - Power (mW)
     - Cause
     - Measure in release 2.0
   * - Top, all (lanes included)
     - 71.62
     - 
     - target at most 64.5 mW
   * - Top's own cells
     - 27.95
     - 
     - 
   * - Top SRAMs
     - 11.67
     - eight dual-port SRAMs, enabled only on a read or a write
     - none
   * - Top registers on free clocks
     - 8.22 (1,304 registers)
     - 517 in the alignment control load every cycle, most of them with
       unchanged values; the lane order and the deskew units' read side load
       every cycle
     - synthesis infers clock gates from register enables (160 more
       registers); the alignment control's status station and entry fields
       load only when their inputs differ (212 more)
   * - Top clock tree
     - 4.16 (550 cells)
     - the tree of 1,645 registers, 8 SRAMs and 4 lanes across 3 mm
     - fewer free sinks; smaller buffers raised a lane's tree power from
       3.41 to 3.97 mW in a trial, so sizes stay
   * - Top hold delay cells
     - 1.05 (902 cells)
     - 576 on the 192 sample inputs: the front end launches the samples at
       the ``core_clk`` pin, and the lanes' capture registers see the clock
       0.9 ns later at the fast corner
     - none; a shorter capture branch needs a lane clock pin or new RTL
       (:doc:`design_review`, finding 44)
   * - Top tie cells
     - about 0 (2,742 cells, 12,000 um2)
     - one tie cell for each tied pin: 1,645 register resets and 1,176 SRAM
       pins
     - register resets share a tie cell, at most 8 pins within 60 um;
       the SRAMs' pins keep one each
   * - Each lane
     - 10.92
     - 
     - 
   * - Lane registers
     - 5.66 (723 on free clocks take 3.94)
     - the loop filter's, the ring's and the pick shifter's registers load
       every cycle; the elastic buffer's 768 entry bits are already gated
     - synthesis infers clock gates (302 more registers)
   * - Lane clock tree
     - 2.15 (519 cells)
     - 
     - fewer free sinks
   * - Lane resets
     - about 0 (283 buffers, 2,014 um2)
     - the one tie-high of every register's reset pin, buffered by repair
     - shared tie cells, at most 8 pins each
   * - Lane inverters and buffers
     - 
     - 2,148 ``inv_1`` and 1,222 ``buf_1``: the elastic buffer's write
       multiplexers in synthesis, and repair's buffers on ``scan_en``, the
       reset tie and the logic
     - high synthesis effort (1,166 ``inv_1`` at synthesis, against 1,799)

Measured on the whole sign-off run of commit ``7cf6fc0``
(``runs/cdr_2_0_power.rst``), the top takes 62.03 mW and each lane 8.94 mW. The largest single saving is the elastic
buffer's: an entry that is not written now sees 0 at its data pins, which took
1.5 mW from each lane. Every register of the library has a reset pin, so a
register that the RTL resets synchronously, or not at all, holds its pin high
from a tie cell.
The 1.0 ns transition bound of every SDC is a target of its own. It costs a
few hundred repeaters at the top, on the buses from the west strips to the
east part.

Clock plan
----------

``core_clk`` enters on the south edge between the sample buses and the link
outputs. The top's tree reaches the four lane clock pins early by each lane's
own insertion delay, taken from the lane's timing views, so that registers on
both sides of the lane boundary see the clock at about the same time. Since
the builder balances at one corner, each lane is then balanced against the
top's registers at both corners, the sample latches counted as the
sign-off's mean counts them, by sizing the leaf of its pin or the heads of
the top's own branches, once at the tree and once on the routed wires
(``flow/cdr_rx/lane_clock.tcl``); in shift mode the lane allows its
``core_clk`` pin to lag its ``ring_clk`` pin by up to 0.45 ns. The
SRAM clock pins hang on the top's register tree, not on a separate macro
tree. ``ring_clk`` has a small tree of its own at each level. Every tree, and
every gated clock net, meets IHP's fanout limit of 8, either by a buffer tree
below the gate or by at most 8 registers a gate.

The RTL instantiates clock gates on the elastic buffer entries, the counters
and the ring-register copies. Each is a ``cdr_clock_gate`` with ``scan_en`` on
its test enable, held open during its domain's reset. Synthesis puts further
groups of 4 to 8 registers that share a load enable behind the same
test-enabled cell (the lane 44 gates, the top 50), and connects their test
enables to ``scan_en``. Their enables come from their own clock domain and
none is shut in reset. Each level's synthesis is proved equal to the RTL
with the gates as cells (``make lane-synth-equivalence
rx-synth-equivalence``), and the final layout stage stops at any gate whose
test enable does not follow ``scan_en``. No SRAM clock hangs on a leaf behind
a clock gate.

Sample capture
~~~~~~~~~~~~~~

The front end launches each sample word at the rising edge of ``core_clk``
at its pin. A word is valid at the sample pins from 2.7 ns after that edge at
the latest until the next edge at the earliest (:doc:`interface`). The lanes'
sample registers see the edge at the end of the tree, about 1.85 ns after the
pin at the slow corner and 0.9 ns at the fast one, when the next word may
already be on the pins. Each sample pin therefore has a latch in the top's
south band (``cdr_sample_hold``, ``sg13g2_dllrq_1``), transparent while
``core_clk`` is low, whose gate hangs on a branch of its own from the
``core_clk`` port. Each lane's 48 latches have a branch of their own: a root
buffer at the port, a trunk of inverters along the south band and a leaf
inverter for each eight latches (``flow/cdr_rx/sample_clock.tcl``). A latch
closes on the
rising edge shortly after the port, far ahead of the lanes' registers, so
the next word needs only the hold delay of that short branch. It opens at
the falling edge and passes the word on to the lane, whose registers take it
at the next rising edge, as they would take it from the pins. The words reach
the lane from half a cycle after the edge, so the lane's sample path needs
no hold delay. In RTL simulation the latch is open while the bench
drives a new word at the falling edge and closed at the rising edge, so every
register takes each word in the same cycle as in release 2.0.

The table gives the capture at each corner on the layout of release 3.1,
from ``build/cdr_rx/reports/6_final.samples.rpt``, over the four lanes, in ns
after the rising edge at the ``core_clk`` port at 6.667 ns. The pin view
launches each word at the port's edge, as the front end does. The mean view
launches it 2.7 ns after the mean register arrival, from which the
sign-off's port budgets count.

.. list-table::
   :header-rows: 1

   * - Corner, view
     - Latch gate edge
     - Word at the latch
     - Latch
     - Word at the lane pins
     - Slack at the lane
   * - slow, pin
     - 0.445 to 0.620
     - 4.03 to 4.11
     - open from 3.78 to 3.95, passes the word as it arrives
     - 4.33 to 4.48
     - +2.95
   * - slow, mean
     - 0.445 to 0.620
     - 5.83 to 5.91
     - open, passes the word as it arrives (time borrowing)
     - 6.14 to 6.28
     - +1.14
   * - fast, pin
     - 0.200 to 0.305
     - from 0.50
     - hold +0.17
     - from 3.62
     - hold +2.99
   * - fast, mean
     - 0.200 to 0.305
     - from 1.20
     - hold +0.87
     - from 3.62
     - hold +2.99

In the pin view the latch's hold at the fast corner sets the delay ahead of
it: the word changes 0.04 ns after the pin behind the port buffer, and the
gate closes 0.20 to 0.31 ns after the port, so each sample bit takes two
delay cells, which the flow puts in before the tree's repair
(``make sample-delay``). At the slow corner these cells bring the
word to the latch after it opens, and it passes straight on. The lane's
sample budget counts from the mean view: at most 5.5 ns and at least 2.0 ns
after the mean register arrival (``constraints/cdr_lane_func.sdc``).
At 7.5 ns the latch opens 0.42 ns later and every margin grows.

The front end must give what :doc:`interface` states and nothing more: each
word valid from 2.7 ns after the rising edge of ``core_clk`` at the block's
pin until that edge of the next cycle, at the sample pins, at both speed
grades. It need not hold a word past the next edge.

Speed grades
------------

Release 2.0 was laid out for 7.5 ns. Its layouts, timed by the sign-off's
timing checks with ``core_clk`` at 6.667 ns and the port budgets as released
(``make measure-2.0-grade150``), miss setup at the slow corner in the
functional mode on the classes below. The fast corner and shift mode meet.
The top's own register paths all keep more than 0.833 ns at 7.5 ns, so they
meet at 6.667 ns; the SRAM reads, registered at the macros, keep 0.62 ns in
release 3.1 (0.38 ns in release 3.0).

.. list-table:: Release 2.0 at 6.667 ns, slow corner, functional mode
   :header-rows: 1

   * - Level
     - Paths
     - Endpoints
     - Slack (ns)
     - Cause
     - Fix in release 3.0
   * - lane
     - ``sample_in`` to ``sample_q``
     - 48
     - -0.443
     - the budget gave the top 5.7 of 7.5 ns, most of it for the top's hold
       delay cells, so the lane kept 0.97 ns
     - the top's hold latches (`Sample capture`_), budget of 5.0 ns
   * - lane
     - ``scan_in[3:0]`` to the elastic buffer's first scan inputs
     - 4
     - -0.431
     - the top's functional scan budget of 3.0 ns with its wires and hold
       delay cells to lane 0 left the lane 0.65 ns
     - the top gives the tester 2.0 ns and the lane 5.5 ns
   * - lane
     - configuration copy to the frequency integrator, the phase and its
       wraps
     - 26
     - -0.248
     - a 5-bit shift, five levels of multiplexers, ahead of a three-input
       sum and its saturation
     - one-hot gain selects (`Loop filter`_)
   * - lane
     - chunk count to the comma aligner's codes
     - 6
     - -0.090
     - the binary count decoded at the head of the aligner's slot logic
     - thermometer count
   * - lane
     - phase error to the ramp integrator
     - 1
     - -0.016
     - the ramp's shift ahead of its 32-bit sum
     - one-hot gain selects
   * - top
     - ``scan_in[3:0]`` to lane 0's scan inputs
     - 4
     - -0.168
     - the functional scan budget of 3.0 ns
     - a budget of 2.0 ns

No fix adds a register stage: the loop latency stays 5 cycles and the
pipeline latency 11 to 13 (``make latency grade150-loop``), and the bus
plan's stations stand as before. The same layouts are timed at 7.5 ns in both
modes by ``make lane-grade-timing rx-grade-timing``. The sign-off figures of
each grade are in :doc:`release`.

Bus plan
--------

The long buses were planned before placement and are measured on the routed
top by ``make bus-plan`` (``scripts/bus_plan.tcl``). A bus crosses the SRAMs
or the lanes as a feedthrough on the layers above the macros, or runs in the
open regions between them: the strips, the gaps between SRAM pairs, the slot
under the SRAMs, the south band and the east part. The channels between the
lanes are kept free of buses.

.. include:: generated/bus_plan.rst

The lane symbol bus carries 16 data, 2 K, 2 error, 2 valid and 2 marker bits
and the lock. The read data of a lane is two slots of 10 bits (symbol, K and
error). The status of a lane is the lock, the write pointer, the fill, the
overflow flag, the marker count and the two marker records, and its commands
are the read pointer and the read count, with record, load and read shared
by all lanes.

A length follows the routed wire from the register or pin that drives a bit
to the register or pin where it lands, through repeaters and logic, the
longest way. A ring bit adds up its seven hops from the root through the four
lanes and back. The shares count all wire on the bus's nets, side branches
included, such as the branches to the antenna diodes beside the lanes' pins
(``runs/bus_plan.rst``).
Stations are counted in the netlist between a bus's source and the
destination named in the table. The symbol path's register stages on the top
keep it within the pipeline latency given above. To measure the current
layout, run ``make bus-plan``, which writes
``build/cdr_rx/reports/bus_plan.rpt``, and then ``make bus-table``, which
rewrites ``doc/generated/bus_plan.rst`` from that report.
