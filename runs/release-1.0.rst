Release 1.0
===========

Release 1.0 of ``mugwort_gl`` is the design, flow and constraints of
commit ``8c30ad4``. The records of its runs were committed after it and
change no input of the RTL, the constraints or the flow. The commit before
it, ``05686b8``, had passed both runs as well, but its port buffers stood
far from their pins (``closure.rst``, closure-6), and it was not released.

Runs
----

Both runs were made in a clean checkout of ``8c30ad4`` with an empty
``build/``, at a pinned thread count of 8.

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` (41 minutes)
   RTL to GDS with the ECO stage, the hand-off views and their checks, the
   whole sign-off run with ``--record``, then ``make checks``. It ended::

       SIGNOFF PASS mugwort_gl: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   and every project check passed. The figures are in
   ``runs/signoff.csv`` and ``runs/closure.rst``.

``signoff run signoff/mugwort_gl.toml --release``
   The release bars on the same build (16 minutes) ended::

       PASS  record       21 of 21 items passed
       SIGNOFF PASS mugwort_gl: 30 passed; not applicable: frozen, rebuilt, levels, faults

   With the figures now in ``runs/signoff.csv``, ``record`` compared all
   21 and passed. The release run counts only the main bench for mutants:
   28 of 30 (all) and 17 of 20 (control, one more proved equivalent),
   both above their bars.

Tools
-----

The synthesis, layout, simulation and equivalence tools ran at the
versions listed in ``tools/README.rst`` at this commit. Beside them ran
the sign-off command 1.6d, OpenROAD 26Q2, Yosys 0.69, Verilator 5.046 and
KLayout 0.30.8, with OpenROAD-flow-scripts and the IHP SG13G2 kit 0.3.0
as installed on the build machine.

Results
-------

=====================================  =======================================
figure                                 release 1.0
=====================================  =======================================
setup, slow corner, mode ``func``      +0.558 ns
hold, fast corner                      +0.139 ns
scan shift setup, slow corner          +23.0 ns
worst SRAM input slew, fast corner     0.123 ns (limit 0.38 ns)
DRC, LVS, antenna                      0 markers, clean, 0 nets
static IR drop                         0.068% (VDD)
power on the workload, typical         38.7 mW
latency and throughput                 42 cycles, 0.998 pixels per cycle
mutants                                29 of 30 (all), 20 of 20 (control)
coverage                               98.6% of lines, 96.8% of branches
placed cells, routed utilization       57,181, 56.0%
idle power, gated flops                3.23%, 98.34% (project checks)
worst stage spread                     1.359 ns, proc amp (project check)
largest input load of the views        0.058 pF (``scan_en``), video 0.015 pF
=====================================  =======================================

Hand-off views
--------------

``make handoff`` built the GDS, LEF, Liberty at the slow and fast corner,
the routed netlist, SPEF and one SDC for each mode from the final
database, and its SDC and LEF checks passed (``runs/handoff-views.rst``).

Not checked
-----------

* Metal density: the block has cell fill only, and the sign-off
  configuration does not run the density rules. Supply current density
  was not judged.
* Capture mode (``scan_mode`` high, ``scan_en`` low) is not constrained
  as a mode of its own.
* The RTL comparison left 513 of 15,826 points in the decimator to 20,000
  random cycles rather than proof in the closing run (signoff-5). The count
  moves from run to run: a clean rerun of the same commit left 517.
* The probed bench runs as an extra bench, which a release run does not
  count, so there the four mutants that change only power survive again.
* The seam check marks the back-to-back SRAM seams only below 0.62 um. The
  NW.b1 markers at 2 um that set the 6 um gap were not reproduced.
* The hand-off views were not read by a top-level timer or router, no
  view was written at the typical corner, and the SPEF and views of this
  release came from the flow platform's extraction rules rather than the
  kit's. The hand-off now extracts as sign-off does, a SPEF for each
  corner, and release 1.0's views were built again that way
  (``handoff-views.rst``).
* The size is above the plan: 57,181 placed cells against about 32,000.
