Acquisition bounds at the accepted jitter
=========================================

The specification bounded the first aligned output at 3,600 cycles (27 us)
from reset and 2,400 cycles after a loss. A legal line in RTL simulation at
7.5 ns gave its first aligned output 3,835 cycles after the release of
``core_rst_n``: 30 kHz SSC with about -275 ppm, the reset at 0.338 of the
sweep, 0.30 UI pp of edge jitter and skews of 0, 464, 300 and 220 symbols.
Three lanes locked by cycle 800. The fourth held a false lock near
+2,000 ppm while the line was near -5,000 ppm, slipped bits until about cycle
2,000 and moved its comma offset at cycle 2,732. Other legal lines gave 3,620
cycles at 7.5 ns and 3,768 at 6.667 ns after a core reset alone.

Cause
-----

The loop step of the sum (1,199 cycles) came from the model's acquisition
study at 0.20 UI pp, one lane a run and two seeds a start phase, with the SSC
counted in 7.5 ns cycles. The accepted jitter is 0.30 UI pp, the block waits
for the last of four lanes, and at 6.667 ns a 30 kHz sweep lasts 5,000 cycles
against 4,444.

Fix
---

The study now runs at 0.30 UI pp with 8 seeds at each of 32 start phases, and
``--core-mhz`` counts the SSC period in cycles of the grade. The whole-model
check stops lane 1 at the bound from reset instead of at cycle 3,000, because
at 0.30 UI pp some runs had not aligned by cycle 3,000 and the check then
counted their first output after the loss::

  python3 model/run_model.py --study acquisition
  python3 model/run_model.py --study acquisition --core-mhz 150

Each took about 220 s. Both ended with 0 failed checks.

.. list-table::
   :header-rows: 1

   * - Figure (cycles)
     - Before, 7.5 ns at 0.20 UI pp
     - 7.5 ns at 0.30 UI pp
     - 6.667 ns at 0.30 UI pp
   * - worst loop run from reset (30 kHz, -300 ppm)
     - 1,199
     - 1,726 (phase 0.375)
     - 2,053 (phase 0.344)
   * - worst loop run after a loss
     - 56
     - 102
     - 72
   * - bound from reset
     - 3,600
     - 4,200 (31.5 us)
     - 4,500 (30.0 us)
   * - bound after a loss
     - 2,400
     - 2,500 (18.8 us)
     - 2,400 (16.0 us)
   * - bounds after a corrupted sequence number
     - 4,900 and 3,700
     - 5,500 and 3,800
     - 5,800 and 3,700
   * - whole model, first output from reset
     - 2,172 to 2,601
     - 2,172 to 3,456
     - 2,172 to 3,457

The RTL figures above (3,835, 3,620 and 3,768 cycles) lie within the new
bounds. The locked bench keeps its own bounds of 3,600 and 2,400 cycles and
passes at 7.5 ns. No run of the RTL checks the 6.667 ns bounds, and the
study's ``--release 1.2`` comparison was not run again.
