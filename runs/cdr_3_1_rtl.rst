Release 3.1: comma search, error runs and held words
====================================================

Three faults of the release 3.0 RTL were mended together, so that both levels
are laid out once, and the lane's port budgets were given the shares that
the release 3.0 layout's flat timing had measured.

Comma lock from reset values
----------------------------

A lane whose 48 samples are 1 in every cycle, before and after both resets,
locked its comma aligner in the first cycles after the release. The stage 1
registers (``sample_q``, ``previous_q``) and the gearbox's ``window`` reset
to 0, and code slot 0 of the comma search also reads the chunk before it, so
the first ones of the line followed ten or more zeros that the line never
sent, and ``0011111`` matched across that boundary. Every later code was
``1111111111``, and 16 of them dropped the lock::

  lane 0 LANE_STICKY 0c, bits 2:0 clear expected on a held line
  lane 0 SYMBOL_ERRORS 17, 0 expected on a held line
  comma aligner locked in 14 cycles of a line that sends no comma, first at edge 57

A different reset constant would only move the fault to a line held at 0,
since both polarities are searched. The input register now has no reset and
loads the line during a reset, so the first word after a core reset is voted
and picked against line samples, and the gearbox's ``last_valid`` says when
``window[9:0]`` holds a chunk of the line. Slot 0 is searched only from then
on. The transition vote compares the first word with sample 47 of the word
that the line gave in the cycle before (``doc/spec.rst``, Transition vote).

A run of 16 errors that kept the lock
-------------------------------------

The comma aligner added both slots of a cycle into ``error_run`` and
compared it with the limit of 16 after the loop. A valid code in slot 1
cleared a run that slot 0 had brought to 16, so about one run of 16 in seven
kept the lock. The limit is now compared after each slot::

  run 12: lane 0 kept its lock through 16 consecutive code errors, the last in slot 0 with a code in slot 1
  runs of 16 ending in slot 0 with a code in slot 1: 7, lock lost in 0

Held words cleared by their own side's reset
--------------------------------------------

The status that the core side holds for the ring side (the lane's ``u_held``
and ``held_idle_restart``, the root's ``u_core_snapshot`` and
``u_sticky_snapshot``) was cleared by a core reset alone, which the
specification allows at any time, while the ring side could be loading it
two flops after the acknowledge. The load could then take old and cleared
bits, or go metastable. RTL simulation changes every bit at once and cannot
show the tear, so the test checks the property that the crossing exceptions
rest on: the held words change only at a capture. The register sets that
the ring side holds for the core side (the lane's ``config_hold``, the
root's ``u_copy_hold``) had the same hazard under a ring reset alone. All of
them now have no reset and change only when loaded under their handshake
(``cdr_gated_register`` with ``WITH_RESET`` 0)::

  lane 0 held word changed from ...0f to ...00 without a capture, block reset 0
  lane 0 ring side loads 0...0, which was held at none of the last captures

.. list-table:: Tests on release 3.0 (commit ``5588196``) and 3.1
   :header-rows: 1

   * - Test
     - Release 3.0
     - Release 3.1
   * - ``make line-held``
     - fails on every lane: ``LANE_STICKY`` 0x0c, ``SYMBOL_ERRORS`` 17,
       also after a core reset alone; a line held at 0 passes
     - passes
   * - ``make error-run``
     - fails: 7 runs of 16 ending in slot 0 with a code in slot 1 kept the
       lock
     - passes: 6 such runs of 62, all dropped the lock; 9 runs of 15 kept it
   * - ``make snapshot-stable``
     - fails: 29 changes without a capture and 20 torn loads a lane, 30 and
       16 at the root
     - passes: 0 and 0, with 23 resets a lane and 19 at the root inside the
       acknowledge-to-load window
   * - ``make lock-rules-bad``
     -
     - each test refuses its fault of ``tests/faults/`` and its bad inputs

The ``tests/releases/3.1_*.patch`` pair takes release 3.1's RTL back to
3.0's exactly, which ``tests/releases.mk`` applies ahead of the earlier
releases' patches.

Lane budgets
------------

Release 3.0's release run failed ``make flat-timing`` on the budget split
alone, with every flat slack met::

  flat: FAIL: budget func slow: u_lane1 sample_in: top share 5.165 ns over the 5.000 ns budget at sample_in[38]
  flat: FAIL: budget func slow: u_lane3 sym_*: top share -0.003 ns under the 0.000 ns minimum at sym_k[0]
  flat: FAIL: budget func slow: u_lane3 scan_out[3:0]: top share -0.053 ns under the 0.000 ns minimum at scan_out[2]

The lane now takes ``sample_in`` at 2.0 to 5.5 ns in functional mode, and a
minimum output delay of -0.1 ns on ``sym_*`` (both modes) and
``scan_out[3:0]`` (functional mode), in its SDC and its sign-off
configuration. The flat timing of release 3.1's layouts (release run of
``afacd3a``, ``build/checks/flat/budgets_worst.rpt``):

.. list-table::
   :header-rows: 1

   * - Group, functional mode
     - Budget in 3.0
     - Share in 3.0
     - Budget in 3.1
     - Share in 3.1
   * - ``sample_in``, latest
     - 5.0
     - 5.165 (lane 1)
     - 5.5
     - 4.687 (lane 0)
   * - ``sym_*``, earliest
     - 0.0
     - -0.003 (lane 3)
     - -0.1
     - -0.011 (lane 2)
   * - ``scan_out[3:0]``, earliest
     - 0.0
     - -0.053 (lane 3)
     - -0.1
     - 0.019 (lane 3)

Every group of every lane is within its budget in both modes and at both
corners, and ``make hier-flat`` is within 50 ps (largest -0.038 ns,
``ring_frame_in`` hold). The lane's worst setup at sign-off went from
+0.109 to +0.064 ns (``scan_in[3:0]``), its hold from +0.135 to +0.140 ns,
and its cells from 200,170 to 197,004 um2 (53.01% of the core).

The top's sample inputs hold 499 delay cells beyond their port buffers,
against 407 in release 3.0: the latches of lane 0 see their gate 0.335 to
0.345 ns after the ``core_clk`` port at the fast corner (0.315 ns at most in
release 3.0), and 26 of its bits take four or five cells. The cause of that
later branch was not traced in this run; ``cdr_3_1_samples.rst`` traces it
and records the relaid top, with 384 cells. The target of one cell a bit
stays open in ``signoff/pending``.
