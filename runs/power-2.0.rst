Release 2.0 power recovery
==========================

Release 2.0 is a new layout of release 1.1's function that must bring the
sign-off command's workload power (``power_mw``, typical corner, the
bench's ``workload`` run) from 38.83 mW to at most 34.9 mW, 10% less,
with every target met and release 1.1's pins and outline kept.

Baseline: release 1.1
---------------------

Source: the sign-off run of ``signoff/mugwort_gl_eco.toml`` in the closing
run of commit ``03c205c`` (run ``signoff-6`` of ``runs/README.rst``): its
``report.json`` figures and its ``power/instances.tsv``, summed by
``scripts/power_breakdown.py`` with the final DEF of the same run. Cell
classes are those of the script's header. The flattened logic carries no
unit name, so a logic, hold, repair or clock-buffer cell counts to the unit
of the nearest register by place; registers, clock gates and SRAMs count by
name.

Sign-off figures (mW)::

    power_mw                    38.827
    internal_power_mw           25.780
    switching_power_mw          13.035
    leakage_power_mw             0.013
    clock_power_mw               8.015
    sequential_power_mw         16.639
    combinational_power_mw      13.250
    macro_power_mw               0.923

By cell class (mW)::

    class        cells  internal switching   leakage     total  share
    flops         4824    15.611     1.024    0.0034    16.639  42.9%
    clock         1835     4.173     3.841    0.0007     8.015  20.6%
    logic        39410     4.204     6.828    0.0049    11.037  28.4%
    hold          4090     0.538     0.320    0.0007     0.859   2.2%
    repair        6081     0.320     0.919    0.0008     1.239   3.2%
    ports          412     0.017     0.097    0.0001     0.115   0.3%
    srams            5     0.916     0.005    0.0020     0.923   2.4%
    physical    107108    -0.000     0.000    0.0001     0.000   0.0%
    all         163765                                  38.827

By unit (mW)::

    unit            cells   flops   clock   logic    hold  repair   ports   srams    total
    u_recheck       13118   4.879   1.772   2.994   0.283   0.191   0.000   0.000   10.119
    u_knee          10445   3.198   1.231   2.207   0.128   0.156   0.001   0.000    6.921
    u_decimate       7423   2.843   1.056   2.032   0.120   0.431   0.000   0.000    6.482
    u_line_store     7489   1.744   1.189   0.819   0.075   0.234   0.089   0.923    5.072
    u_hinterp        2250   1.317   0.618   0.624   0.104   0.061   0.002   0.000    2.725
    u_vinterp        2826   0.615   0.359   0.623   0.053   0.024   0.000   0.000    1.675
    u_rgb_to_ycc     3218   0.499   0.362   0.568   0.015   0.026   0.000   0.000    1.469
    u_procamp        2025   0.327   0.354   0.520   0.003   0.058   0.000   0.000    1.261
    u_ycc_to_rgb     2537   0.337   0.210   0.477   0.005   0.024   0.000   0.000    1.053
    u_flow           1638   0.635   0.367   0.038   0.008   0.004   0.002   0.000    1.053
    u_regs           3467   0.069   0.384   0.122   0.001   0.031   0.000   0.000    0.607
    u_output          213   0.165   0.109   0.013   0.065   0.000   0.021   0.000    0.375
    u_reset_sync        8   0.011   0.004   0.000   0.000   0.000   0.000   0.000    0.015

Where the 38.83 mW goes
~~~~~~~~~~~~~~~~~~~~~~~

* Registers, 16.6 mW (43%). Almost all of it is the clock pin's own
  energy: the scan flop's clock-pin tables give about 0.03 pJ a cycle
  whatever the data, nearly flat in input slew up to 0.17 ns. The workload
  is four 1920 x 12 fields sent back to back (0.998 pixels a cycle), and
  the activity of that run shows the pipeline's clock gates open in 97.3%
  of cycles. The gates that exist already stop the clock wherever a valid
  or field condition can: the line-store slots run at 24%, the register
  bank at 0.1%. A valid condition therefore saves nothing more on this
  workload. The 306 registers with a multiplexer enable (``$_DFFE_``) take
  1.4 mW; their enable is ``advance`` (97% on) for all but about 60 bits.
* Clock network, 8.0 mW (21%): 1,835 buffers and gates. Release 1.0's tree
  had 1,395 buffers on ``clk_pix`` for 4,065 sinks, 1,058 of them leaves
  with mostly 3 to 5 sinks (limit 8), 10 to 11 levels, and 300 on
  ``clk_fab`` for 695 sinks; the 60 um cluster diameter, not the fanout
  limit of 8, sized the leaves. The release 1.1 ECO added leaf buffers on
  top. About 1.3 mW of the network's switching is the registers' clock pin
  capacitance, which no tree avoids.
* Logic, 11.0 mW (28%): the arithmetic of the knee, the re-check and the
  decimator (three reciprocals and three ratio multipliers each in the
  knee and the re-check).
* Hold cells, 0.86 mW (2.2%), 4,010 cells in release 1.1's netlist. At
  least 2,098 of them lie on scan links alone (their chains end only at
  scan data inputs), 267 on functional data inputs alone, the rest on
  SRAM pins, gates or mixed loads. The flow's hold margin of 0.2 ns pads
  nearly every scan link: a link between neighbours on one clock leaf has
  under 0.2 ns of hold slack at the fast corner.
* Repair buffers 1.24 mW, SRAMs 0.92 mW, port buffers 0.12 mW.

Release 1.1's function laid out afresh with release 1.0's flow unchanged
(the merged sources at commit ``0d4b2b5``, 4 threads; run ``b20-base``
below) gave 39.83 mW, clock 8.98, sequential 16.68,
combinational 13.24 mW, setup +0.653 ns: a fresh tree of 1,527 buffers on
``clk_pix`` (1,159 leaves) costs 1 mW more than release 1.1's. The savings
below are reckoned from that layout, and must reach 4.9 mW there.
