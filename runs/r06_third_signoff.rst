=============================
r06: third whole sign-off run
=============================

Commit edf1478 carries the fixes that r05 called for: the parameter register's
clock gate on the registered ready, two rows of cuts in the stacks from M5 to
M8, a 40 ps transition bound on the clock tree and a 300 ps budget for
``scan_out`` in functional mode. The flow's own timing after extraction read
-0.24 ps of setup, and sign-off read +2.4 ps. The whole run took 33 minutes
with eight threads and ended in SIGNOFF FAIL with 27 checks passed and one
failed::

    ir   drop/VDD: 3.2859 % (at most 3), 23 mV at g_lane[2].u_lane.u_ccsao.u_table.u_macro (138.65, 163.536)

Slack, clocks, sdc, constrained, exceptions and drc, which failed in r05, pass
here. The drop rose from 1.64% in r05 to 3.29%, at a CC-SAO SRAM, because
halving the cuts from M5 to M8 for the M6 width rule also halved the feed of
the SRAMs' macro grids. The stacks now take four rows of cuts, which still
fit the 0.64 um rule at the 0.114 um cut pitch (r07).

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r06
   * - setup slack, ps
     - -1.9
     - +2.4
   * - hold slack, ps
     - +3.9
     - +7.5
   * - clock slew at TT, ps
     - 67.2
     - 55.6
   * - static drop, worst rail
     - 1.64%
     - 3.29%
   * - DRC markers judged
     - 769
     - 0
   * - mutants caught, all and control
     - 90%, 85%
     - 90%, 85%

Other figures: 79,602 logic cells, 30,442 registers, 104,259 placed cells,
cell area 18,526 um2, utilization 67.9%, wire length 773,973 um, power 125.2 mW
with 102.9 mW of SRAM (an estimate), clock latency 319 ps, skew 89 ps, port
skew 17 ps.
