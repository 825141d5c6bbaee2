===========================================
r09: power of the r08 layout by unit and kind
===========================================

The r08 layout (commit 86bb8a3) missed the SAO-only power share, 66.2%
against 50%. This record splits the standard-cell power of its three power
runs, so that a change of the window unit can be judged on where the power
goes. It was made by ``scripts/power_breakdown.py`` (``make power-breakdown``)
from the three sign-off power runs of r08: their routed layout, parasitics at
TT and activity from the testbench's workload, idle and sao_only runs. The
split adds up to the sign-off totals exactly (31.864, 3.740 and 21.085 mW).

A logic cell is counted with the unit of the registers that it feeds, a clock
buffer with the unit that holds at least 90% of the sinks below it, and the
rest of the tree is the clock trunk. The flip-flops' clock-pin power is taken
from a second pass with every flip-flop pin but the clock held still.
"Flip-flop data" is the rest of their internal power and the switching of
their outputs, which includes the data pins that toggle while the clock is
stopped.

By unit, mW:

============================== ======== ===== ========
unit                           workload idle  SAO-only
============================== ======== ===== ========
bilateral                      8.984    0.086 0.110
lane window registers          4.764    0.010 4.267
row storage                    3.039    0.452 3.039
lane pipeline                  2.468    0.042 1.959
held columns                   2.031    0.006 2.031
window read and control        1.925    0.055 1.925
column buffer                  1.834    0.152 1.834
clock trunk                    1.406    1.395 1.406
sequencer and input            1.298    0.217 1.297
CC-SAO                         1.087    0.217 0.326
merge and output               0.821    0.059 0.750
line-buffer reader and writer  0.629    0.428 0.625
SAO                            0.503    0.001 0.503
ports                          0.339    0.002 0.277
resets and other               0.293    0.216 0.293
rows above                     0.278    0.243 0.278
ring and configuration         0.165    0.157 0.165
total                          31.864   3.740 21.085
============================== ======== ===== ========

By kind, mW:

===================== ======== ===== ========
kind                  workload idle  SAO-only
===================== ======== ===== ========
clock tree buffers    7.671    3.041 6.893
clock gates           0.445    0.244 0.395
flip-flop clock pins  4.937    0.236 3.995
flip-flop data        5.676    0.026 5.000
logic                 12.630   0.000 4.327
hold buffers          0.363    0.000 0.292
leakage               0.142    0.193 0.182
===================== ======== ===== ========

Three findings follow from the SAO-only column.

- The row storage and the column buffer spend 2.3 mW on data and 1.3 mW on
  logic with almost no clock. Their write bus reaches every entry, so the
  data pins of 3,840 row-storage and 5,120 column-buffer flip-flops, and the
  buffer tree that drives them, toggle with every beat while one entry or
  none is written.
- The lane window registers take 4.3 mW in a run where no lane filters
  bilaterally. Every neighbour of the diamond loads with every window, while
  SAO and CC-SAO read two of the twelve. The held columns take another 2.0
  mW, of which about a third holds samples that only the outer taps read.
- Clock buffers are the largest kind. In idle, 1.4 mW of trunk and about
  1.2 mW of buffers that feed the entry gates of the row storage, rows above,
  column buffer and SRAM clock pins run with nothing written.

The bilateral filter is 9 mW of the workload and almost nothing in the other
runs, so it is not a lever: a saving that both runs see lowers the full load
and raises both shares, and a saving only in bilateral CTUs raises them too.
The window unit's change is recorded in r10.

Not split here: the SRAMs (about 104 mW in each run, from typical-only views),
which the ratio leaves out.
