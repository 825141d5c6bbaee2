=====================================
r10: window unit gated by group and class
=====================================

Commit a6ab52b changes the window unit after the split of r09, and was built
with the r08 flow from a clean build folder. Its three power runs, taken as in
r08 on the routed layout with extracted parasitics, meet both shares::

    workload (test=workload): standard cells 29.304 mW, SRAMs 103.899 mW (estimate)
    idle (test=idle): standard cells 3.131 mW, SRAMs 103.790 mW (estimate)
    sao_only (test=sao_only): standard cells 13.402 mW, SRAMs 103.795 mW (estimate)
    PASS power_ratio idle: 10.68% of the full-load standard-cell power (at most 15%)
    PASS power_ratio sao_only: 45.73% of the full-load standard-cell power (at most 50%)

This is the first of the three attempts that the target allowed, and the only
one that was needed. The change has three parts, each against a finding of
r09:

- The row storage and the column buffer give each group of eight entries its
  own copy of the write data, held at zero while the group is not written.
- Groups of eight entries in the row storage, rows above and column buffer get
  a clock gate of their own above the entry gates.
- Each lane loads only the neighbour sets that a filter of the CTU reads, with
  their inputs held at zero otherwise, and the held columns and read registers
  stop the samples that only the bilateral filter's outer taps read, except in
  the last two group rows.

Before the RTL, the change was reviewed against the requirements and the
specification alone. The review's faults are R13 to R21 of the design review,
with their directed tests.

SAO-only run by unit, mW, before (r08 layout) and after:

============================== ====== =====
unit                           r08    r10
============================== ====== =====
lane window registers          4.267  0.945
row storage                    3.039  1.380
lane pipeline                  1.959  2.096
held columns                   2.031  1.409
window read and control        1.925  1.711
column buffer                  1.834  0.394
clock trunk                    1.406  1.392
sequencer and input            1.297  1.289
other units                    3.327  2.786
total                          21.085 13.402
============================== ====== =====

All three runs by kind, mW:

==================== ======== ======== ===== ===== ======== ========
kind                 workload workload idle  idle  SAO-only SAO-only
                     r08      r10      r08   r10   r08      r10
==================== ======== ======== ===== ===== ======== ========
clock tree buffers   7.671    7.595    3.041 2.533 6.893    5.512
clock gates          0.445    0.455    0.244 0.122 0.395    0.297
flip-flop clock pins 4.937    4.937    0.236 0.235 3.995    2.283
flip-flop data       5.676    3.709    0.026 0.026 5.000    1.846
logic                12.630   12.038   0.000 0.025 4.327    3.029
hold buffers         0.363    0.430    0.000 0.000 0.292    0.256
leakage              0.142    0.140    0.193 0.190 0.182    0.179
total                31.864   29.304   3.740 3.131 21.085   13.402
==================== ======== ======== ===== ===== ======== ========

The isolated write copies took 2.0 mW of data power out of both runs, and the
neighbour sets 3.3 mW of the lane windows out of the SAO-only run. The group
gates took 0.5 mW of buffers out of idle, which left its share at 10.7%
although the full load fell by 2.6 mW. The lane pipeline is now the largest
unit of the SAO-only run: its clock tree (1.2 mW) feeds six small gated nets
spread from the window to the output.

This layout was an intermediate one and was not signed off. Its flow reports
gave +17.0 ps of setup and +0.5 ps of hold, with 647 clock gates. Its die was
163.89 x 327.78 um, because the floorplan then derived the outline again from
each synthesis, and the change had added 187 um2 of scan cells. Commit ae4cb52
keeps the frozen outline within 3% of the derived one, and r13 is built on it.
