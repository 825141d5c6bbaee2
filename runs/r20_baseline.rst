=======================================================
r20: the 1.1 function rebuilt as the reference of 1.2
=======================================================

Commit 87be5e2 carries the rounding of release 1.1 in its RTL, model,
testbench and specification, with the flow of release 1.0.1 unchanged. It was
built from a clean worktree to GDS with ``make final`` at eight threads, in
about five minutes, and then ran sign-off's three power runs
(``make power-runs``), ``make power-breakdown``, ``make check-power-ratio``,
``make port-timing`` and the clock tree report of the final layout
(``scripts/clock_tree_report.tcl`` and ``.py``, which ``make clock-tree``
runs since commit ca9ded1). No whole sign-off run was made on it. Its layout
is the reference for every trial of release 1.2.

::

    workload (test=workload): standard cells 30.250 mW, SRAMs 103.883 mW (estimate)
    idle (test=idle): standard cells 3.771 mW, SRAMs 103.790 mW (estimate)
    sao_only (test=sao_only): standard cells 13.833 mW, SRAMs 103.796 mW (estimate)
    PASS power_ratio idle: 12.47% of the full-load standard-cell power (at most 15%)
    PASS power_ratio sao_only: 45.73% of the full-load standard-cell power (at most 50%)

These lie within 0.14 mW of release 1.1's (30.24, 3.79 and 13.97 mW).

By kind and by unit, mW:

===================== ======== ===== ========
kind                  workload idle  SAO-only
===================== ======== ===== ========
clock tree buffers    8.020    3.165 5.846
clock gates           0.466    0.126 0.307
flip-flop clock pins  4.950    0.237 2.294
flip-flop data        3.731    0.027 1.860
logic                 12.685   0.000 3.143
hold buffers          0.243    0.000 0.182
leakage               0.155    0.216 0.203
total                 30.250   3.771 13.833
===================== ======== ===== ========

============================== ======== ===== ========
unit                           workload idle  SAO-only
============================== ======== ===== ========
bilateral                      9.403    0.106 0.110
lane window registers          5.374    0.171 0.992
lane pipeline                  2.496    0.129 1.919
window read and control        2.095    0.071 1.773
held columns                   2.028    0.018 1.359
clock trunk                    1.486    1.448 1.486
row storage                    1.471    0.134 1.471
sequencer and input            1.382    0.355 1.382
CC-SAO                         1.101    0.225 0.252
merge and output               1.062    0.102 0.967
line-buffer reader and writer  0.769    0.558 0.765
SAO                            0.495    0.002 0.334
column buffer                  0.467    0.084 0.466
ring and configuration         0.230    0.229 0.229
resets and other               0.203    0.121 0.203
ports                          0.145    0.001 0.083
rows above                     0.041    0.015 0.041
============================== ======== ===== ========

The clock tree of ``clk`` on the final layout::

    clock clk: 3316 nets, 30256 register and 16 macro clock pins, 636 clock gates, 2679 buffers and inverters
      ungated buffers: 182 (103 BUFx12f_ASAP7_75t_L, 77 BUFx12_ASAP7_75t_L, 2 BUFx16f_ASAP7_75t_L)
      gated buffers: 2497 (1733 BUFx12f_ASAP7_75t_L, 473 BUFx16f_ASAP7_75t_L, 291 BUFx12_ASAP7_75t_L)
      clock gates by level: level 1: 230, level 2: 406
      cells from the port to a register: 8: 1313, 9: 15848, 10: 13045, 11: 50
      leaf nets: 2022, registers a leaf mean 15.0 max 30, span (dx + dy) mean 24.7 max 65.3 um
      ungated trunk: 183 nets, routed wire 5032 um (M2 53, M3 190, M4 417, M5 364, M6 1906, M7 2103)
      gated branches: 3133 nets, routed wire 99724 um (M2 4601, M3 19121, M4 17531, M5 11798, M6 18820, M7 27854)
      leaf latency at ss: 2022 leaves, min 317.1 mean 349.3 max 371.0 ps
      gates against their sinks' centre (dx + dy): median 2.5, 90% 7.3, max 40.4 um; 589 gates drive buffers
      power, mW: ungated buffers 3.079, gated buffers 4.923, clock gates 0.151

The 16 SRAM clock pins are on buffers of their own, fed from the trunk. In idle
every clock gate but the parameter queue's is closed, and the trunk's 3.08 mW
is nearly all of the tree's 3.17 mW. Shared out by the sinks below each trunk
buffer, 1.13 mW of it reaches the 127 ungated flip-flops, 0.55 mW the SRAM
pins (0.47 mW on their own buffers), 0.23 mW the 44 gates of the
configuration registers and 1.17 mW the other gates. The parameter queue's
gate, open in idle, and the 44 registers behind it take 0.07 mW.

The port report (flow extraction, SS) names 269 hold buffers on 60 ``in_``
ports and 133 on 42 ``par_`` ports, with the input port registers 1 to 18 ps
ahead of the mean at SS.
