Runs
====

One row per run that decided something. Setup slack is at the slow corner
in mode ``func``, hold at the fast corner. Slacks after placement and
global route come from the flow's own timing (estimated parasitics), and
routed figures from the sign-off command (extracted parasitics).

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area
     - record
   * - synth-taps
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 46,004 cells at 11 taps
     - ``synth-taps.rst``
   * - place-1
     - global placement, 15 taps
     - -0.185
     - -0.185
     - not run
     - not run
     - not run
     - 53.95% of 2000.16 x 1428.84 um
     - ``place-capture.rst``
   * - place-2
     - global placement, 15 taps
     - +0.423
     - 0
     - not run
     - not run
     - not run
     - 53.95% of 2000.16 x 1428.84 um
     - ``place-capture.rst``
   * - place-3
     - global placement, 11 taps
     - +0.222
     - 0
     - not run
     - not run
     - not run
     - 53.9% of 1973.76 x 1409.94 um
     - ``synth-taps.rst``
