===========================================================
r23 and r24: the sign-off runs of release 1.2
===========================================================

What ran
========

A clean clone of commit 5c079ad, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS="--record -j 8"`` (r23). It built the layout in
about four minutes, equal byte for byte in its DEF to trial h6 of r22, and
ran the whole sign-off with the own checks beside it. The CI run of commit
1fe69b0 (``.ci/run`` with an empty HOME) ran on the same machine at the same
time. It passed in 2,447 s.

Sign-off ended::

    ERROR routing      5 of 6 items passed, 1469 s
            error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 134 STEP 2428 ;; see .../routing/tile17-1.log
    SIGNOFF FAIL ilf (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=82426 die_area_um2=53366 core_area_um2=51268 cell_area_um2=17812
      wire_length_um=7.9632e+05 power_mw=91.811 period_ns=0.66667 setup_slack_ns=0.020831 hold_slack_ns=0.013695

The kernel's log shows ``Out of memory: Killed process 12754 (openroad.bin)
... anon-rss:10635900kB``: the router of one routing tile was killed while
the CI run's layout checks, the sign-off run and the own checks shared the
48 GB. The CI run's own routing check passed on the same layout (6 of 6
items, 854 s). No other check failed, and ``--record`` wrote the figures
into ``runs/signoff.csv``.

Every own check passed after it: the equivalence proof, the scan shift of the
eight chains, the floorplan check, the views, the abstract's pins against
release 1.0.1's (``PASS lef_pins: the outline and 247 pins equal the
reference``), the bench rules, the four-state reset, the SLVT share (13.25%,
12,490 of 94,233 cells) and the gated share (99.58%, 30,340 of 30,467).

Run r24 ran ``signoff run signoff/ilf.toml --release -j 8`` on the same build,
with nothing else on the machine, after the record and the release's goals
were committed.

It took 48 minutes and ended in SIGNOFF PASS, routing included, with the
record check and the release's goals (cell area, setup and hold against
release 1.1) among the 29 checks passed::

    PASS  routing      6 of 6 items passed, 1888 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ilf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal r23's.

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - r18 (release 1.1)
     - r23 (release 1.2)
   * - setup at SS, func, ps
     - +14.9
     - +20.8, ``par_valid`` to ``u_input.param_valid``
   * - hold at SS, TT, FF, ps
     - +27.8, +16.0, +10.0
     - +32.2, +19.9, +13.7
   * - port skew at SS, ps (at most 33.3)
     - 20.2
     - 21.3
   * - clock latency and skew at SS, ps
     - 368, 48
     - 390, 36
   * - clock pin slew at TT, ps
     - 29.9
     - 27.1
   * - static drop, worst rail
     - 2.19% (VSS)
     - 1.39% (VDD)
   * - placed cells, cell area
     - 94,109, 17,825 um2
     - 94,233, 17,812 um2
   * - standard-cell power, workload, idle, SAO-only, mW
     - 30.24, 3.79, 13.97
     - 29.69, 2.89, 13.03
   * - idle and SAO-only shares
     - 12.54%, 46.19%
     - 9.74%, 43.89%
   * - SRAM power, workload and idle, mW (estimate)
     - 104.0, 103.8
     - 62.1, 39.3
   * - mutants, all and control logic
     - 27 of 30, 18 of 20
     - 28 of 30, 18 of 20

Power by kind and by unit (``make power-breakdown``), r20 against r23, mW:

===================== ======================== ========================
kind                  r20 workload, idle, SAO  r23 workload, idle, SAO
===================== ======================== ========================
clock tree buffers    8.020, 3.165, 5.846      7.507, 2.291, 5.139
clock gates           0.466, 0.126, 0.307      0.462, 0.114, 0.290
flip-flop clock pins  4.950, 0.237, 2.294      4.945, 0.236, 2.292
flip-flop data        3.731, 0.027, 1.860      3.729, 0.026, 1.857
logic                 12.685, 0.000, 3.143     12.732, 0.000, 3.129
hold buffers          0.243, 0.000, 0.182      0.158, 0.000, 0.116
leakage               0.155, 0.216, 0.203      0.161, 0.224, 0.208
total                 30.250, 3.771, 13.833    29.693, 2.892, 13.031
===================== ======================== ========================

============================== ======================== ========================
unit                           r20 workload, idle, SAO  r23 workload, idle, SAO
============================== ======================== ========================
bilateral                      9.403, 0.106, 0.110      9.482, 0.105, 0.108
lane window registers          5.374, 0.171, 0.992      5.440, 0.207, 1.045
lane pipeline                  2.496, 0.129, 1.919      2.409, 0.042, 1.891
window read and control        2.095, 0.071, 1.773      2.079, 0.046, 1.737
held columns                   2.028, 0.018, 1.359      2.059, 0.007, 1.403
clock trunk                    1.486, 1.448, 1.486      1.627, 1.591, 1.627
row storage                    1.471, 0.134, 1.471      1.443, 0.102, 1.443
sequencer and input            1.382, 0.355, 1.382      1.235, 0.272, 1.234
CC-SAO                         1.101, 0.225, 0.252      1.146, 0.033, 0.082
merge and output               1.062, 0.102, 0.967      1.050, 0.055, 0.957
line-buffer reader and writer  0.769, 0.558, 0.765      0.366, 0.173, 0.360
ring and configuration         0.230, 0.229, 0.229      0.075, 0.074, 0.074
other units                    1.351, 0.223, 1.127      1.283, 0.186, 1.070
============================== ======================== ========================

The savings sit where the gates went: the SRAM clock buffers of the
line-buffer banks and the CC-SAO tables, and the configuration registers'
trunk. The "clock trunk" row, buffers with no unit that holds 90% of the
sinks below them, grew by 0.14 mW, because more of the remaining trunk
buffers now serve sinks of several units. Against r20 the tree has one more
cell from the port to most registers (10 against 9), 104 more gated
buffers, 16 of them beside the SRAMs, and 5.5 mm more wire in its gated
branches.

The clock tree of ``clk`` (``make clock-tree``)::

    clock clk: 3381 nets, 30256 register and 16 macro clock pins, 653 clock gates, 2727 buffers and inverters
      ungated buffers: 126 (84 BUFx12f_ASAP7_75t_L, 41 BUFx12_ASAP7_75t_L, 1 BUFx16f_ASAP7_75t_L)
      gated buffers: 2601 (1502 BUFx12f_ASAP7_75t_L, 593 BUFx12_ASAP7_75t_L, 490 BUFx16f_ASAP7_75t_L, 16 BUFx6f_ASAP7_75t_L)
      clock gates by level: level 1: 205, level 2: 448
      cells from the port to a register: 9: 346, 10: 20307, 11: 6882, 12: 2721
      leaf nets: 2036, registers a leaf mean 14.9 max 31, span (dx + dy) mean 26.4 max 65.6 um
      ungated trunk: 127 nets, routed wire 5466 um (M2 27, M3 131, M4 314, M5 405, M6 2238, M7 2350)
      gated branches: 3254 nets, routed wire 105251 um (M2 4262, M3 17627, M4 20158, M5 12451, M6 22724, M7 28029)
      gates against their sinks' centre (dx + dy): median 2.9, 90% 8.9, max 115.2 um; 615 gates drive buffers
      power, mW: ungated buffers 2.211, gated buffers 5.280, clock gates 0.148
    latency clk ss: 30256 registers, min 365.5 mean 388.5 max 402.3 ps

The port report (flow extraction, SS)::

    ports ss in: 72 registers, offset -12.5 to -7.0 ps (mean -9.9), ... 61 ports padded with 186 hold buffers
    ports ss par: 44 registers, offset -12.8 to -9.6 ps (mean -12.2), ... 42 ports padded with 82 hold buffers
    ports ss out: 70 registers, offset -23.0 to 2.3 ps (mean -1.6), ... 1 ports padded with 2 hold buffers

What did not reach its goal
===========================

The full-load power of the standard cells is 29.69 mW against the release's
goal of 27.2 mW (``signoff/pending``, key ``check-power-goals``). The records
r21 and r22 give the trials. The clock tree is 7.5 mW of the full load, and
the logic 12.5 mW, of which the bilateral filters alone are 7.7 mW and change
with the window data in every cycle. The SAO-only share leaves no room to
take that power from the bilateral filter alone: the SAO-only run would then
be a larger share of a smaller full load.

CI took 41 minutes with r23's sign-off beside it. Alone on the machine, on
commit fe2bc42, it passed in 1,491 s (25 minutes), within the aim of 30.
