Lane loop: phase error vote
===========================

The lane's loop test (``tests/unit/lane_front/tb_lane_loop.sv``, 14,000 cycles
of SSC line into ``cdr_lane``) failed at the first default gains (shifts of 4,
10 and 18) with 1,780 to 2,630 wrong symbols and repeated comma lock losses.
The reference model showed the same limit cycle, and chose shifts of 6, 12
and 20. With those gains one corner still failed::

  line: 300 ppm, spread 0.5% at 31.5 kHz, jitter 0.30 UI, 14000 cycles
  cycle 12863: symbol 15393 is 0ea, sent 06a
  received 12192 symbols of 16982 sent, 1 mismatches, 1 flagged after cycle 4000

Cause
-----

The vote compared only the two edge classes next to the pick, class
``s+3`` against class ``s+1``. Those classes are not symmetric about the
ideal edge at sample ``s+2``, so the loop settled with the pick half a sample
(0.125 UI) off centre, and jitter of 0.30 UI reached the pick on one side.

Fix
---

Every edge now votes: ``e = count[s+3] + count[s] - count[s+1] - count[s+2]``.
The loop then centres the edges between the picks. The change is one line in
``cdr_transition_vote`` and in the model.

.. list-table:: Loop test, gains 6, 12, 20, seeds 1 to 3
   :header-rows: 1

   * - Line
     - Jitter (UI pp)
     - Old vote
     - Every-edge vote
   * - +300 ppm, 31.5 kHz
     - 0.30
     - 1 wrong symbol
     - 0
   * - +300 ppm, 31.5 kHz
     - 0.35
     - 15 wrong symbols
     - 0
   * - -300 ppm, 30 kHz
     - 0.35
     - 0
     - 0
   * - +300 ppm, 31.5 kHz
     - 0.40
     - 38 wrong symbols
     - 0
   * - -300 ppm, 30 kHz
     - 0.40
     - 11 wrong symbols
     - 0

The model with the new vote has no bit error up to 0.38 UI pp over 24 runs a
level (``python3 model/run_model.py``), so the specification's 0.30 UI stands
with about 0.06 UI of margin. The loop test runs one seed a corner and is not
a statistical measure; the model's figure is the one quoted.
