Faults the first bench runs found in the RTL
============================================

The first run of the full testbench on the integrated RTL
(``signoff run --only lock,design,bench``) failed every run from the
start state that the sign-off command uses, and one run from any start.

All runs stall at the first chroma line
---------------------------------------

From registers at zero, ``vin_c_ready`` stayed low after the first chroma
pair of the first field, in all twelve runs. From all ones or random
starts every run got past it.

The pixel reset is asserted asynchronously, and in simulation an
asynchronous reset that starts low has no falling edge. A flop then
takes its reset only at a clock edge while the reset is low, and the
flops behind a clock gate whose latch powered up closed saw no edge at
all. Some of the line store's window registers kept their power-up value.

Fix: the test enable of every pixel clock gate is now ``scan_en`` or the
pixel reset, so each gated flop sees clock edges while its reset is
asserted. This costs nothing outside reset and makes the reset state
independent of how the gate latches power up.

PIX_RESET clears before the pixel domain leaves its reset
---------------------------------------------------------

In ``reset_pix``, ``STATUS.PIX_RESET`` read 0 about one ``clk_fab`` cycle
after ``rst_pix_n`` rose, and a commit written then was answered OKAY::

    ERROR at 199102.360 ns: STATUS reads 00000000 in the first cycle after the pixel reset
    ERROR at 199135.696 ns: write of CONTROL answered OKAY, not ERROR

The register bank synchronized the raw ``rst_pix_n``, which rises two
pixel cycles before the pixel domain's synchronized reset. It now
synchronizes the pixel domain's own reset (the output of
``mg_reset_sync``). The first access after the reset now sees
``PIX_RESET`` set.

The bench also expected a second commit, written two fabric cycles after
that first access, to be refused. The interface notes let
``PIX_RESET`` clear two to three fabric cycles after the pixel domain
leaves its reset, and a commit taken then is correct, so that one
expectation was removed. The commit written during the reset is still
refused and checked.

=====================  ======  =====
figure                 before  after
=====================  ======  =====
runs passing (zeros)   0       12
runs passing (random)  11      12
=====================  ======  =====
