Clock tree: coarse gates at the root, then a skew bound
=======================================================

The first tree (15 taps) left every coarse gate beside its unit, so the
tree branched from gates spread over the die::

    clk_pix latency 1.23 to 2.69 ns, skew 1.46 ns, slew 210 ps at a register
    clock wire 243,400 um

Run cts-1
---------

``flow/clock_gates.tcl`` now finds the coarse gates by query (a gate on a
clock port that feeds further gates: the nine ``u_gate_<unit>`` and the
line store's read and write gates), places them in two rows under the
``clk_pix`` pin, and moves every other gate to the middle of the pins it
clocks. Latency at the registers came to 2.07 to 2.39 ns. Two faults
remained. The tree builder spent skew on the SRAM read path, so the SRAM
clocks sat 1.3 ns ahead of the registers, beyond the port skew limit for
the BIST inputs. The capture registers' leaf buffers stood at the channel
mouths, up to 580 um away, and all 77 clock pins with a slew over 150 ps
were capture registers.

Run cts-2
---------

A skew bound of 0.3 ns in the tree's arguments, and the channel regions
removed once global placement has used them, so the legalizer can put
the leaf buffers and capture gates next to their registers.

======================  ==============  ====================
figure (slow corner)    cts-1           cts-2
======================  ==============  ====================
clk_pix latency         2.07-2.39 ns    1.80-1.93 ns
clk_pix skew            0.31 ns         0.14 ns
SRAM ``A_CLK``          0.83-0.86 ns    1.69-1.74 ns
slew at registers       232 ps          109 ps
clock wire              235,000 um      128,000 um
======================  ==============  ====================

A variant with the coarse gates halfway between the root and their units
gave 2.04 to 2.15 ns of latency for the same skew, so the cluster at the
root stays. It also keeps the always-on clock wire short, which is what
the idle power target asks for. Figures are from the tree builder with
placement parasitics. The routed figures are in the sign-off record.
