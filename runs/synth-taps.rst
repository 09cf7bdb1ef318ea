Trial synthesis and the decimation tap count
============================================

The requirements plan about 32,000 placed cells and let the decimation
filter's tap count move between 11 and 23 after trial synthesis. We
synthesized the full design at the slow corner with the tap count set
from make (``make synth DECIM_TAPS=N``) and counted the cells of the
netlist.

=====  ===================================  =====================  =========
taps   cells (buffers and ties included)    cells without them     flops
=====  ===================================  =====================  =========
11     46,899                               46,004                 4,750
15     49,496                               48,580                 5,054
23     54,229                               not counted            5,587
=====  ===================================  =====================  =========

The 11- and 15-tap rows come from the committed RTL at its first full
synthesis. The 23-tap row comes from a trial during the same session
before the flow control was final, so it is indicative only.

Even at 11 taps the design is about 44% above the planned 32,000 cells.
Most of it is in the two units that carry three reciprocals and three
ratio multipliers each: the knee (about 9,500 cells in unit synthesis)
and the re-check (about 10,600), followed by the decimation filter
(8,700 at 15 taps). Nothing was cut or padded to reach the estimate.

Decision
--------

``DECIM_TAPS`` is 11, the count nearest the plan. The latency budget was
rechecked at that count (see the specification, *Stages and latency*):
the decimation takes ``5 + ceil(12/6) = 7`` cycles, so ``L = 42``. The
bench measures 42 cycles in every run.

The outline follows from 54% utilization of the placed scan netlist and
the macros: a core of 1973.76 x 1409.94 um at 11 taps (run place-3), with
channels of 146 um between the SRAMs.
