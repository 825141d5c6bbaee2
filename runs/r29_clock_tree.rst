====================================================
r29: a short clock tree for the 1.7 GHz grade
====================================================

Release 1.4 missed the fast grade by 15.8 ps at SS on the 42 parameter port
registers (r28). Their budgets count from the reference register's mean
arrival without reconvergence credit, so the 5% derates act on the whole
insertion delay at both ends, and the tree of release 1.4 took 381 ps at SS
to reach the registers. The tree is now built for a short insertion delay
(see Clocking, Clock tree, for the budget), and the parameter paths close with
it.

Every trial below ran the tree stage alone on release 1.4's placement
(``build/ilf/3_place.odb`` of commit 8fc5e02) on 2 threads, with the stage's
own steps up to the tree and its SRAM buffers, and stopped before the
repairs. The mean arrival is the tree stage's own figure at SS and FF on
estimated wires, the latency range and skew are the tree builder's own
summary of the tree (its lines for e0 and e4 are in
``tools/logs/r29_tree.txt``), and the port skew is the worst port register
against the mean at each corner. The estimate is ``make power-estimate`` on the trial's tree,
with the activity of release 1.4's three sign-off power runs (r28): it
follows the tree and the gates, but not the logic, whose full-load figure it
puts about 6 mW above sign-off's. e6 and e9 were not saved and have no
estimate.

Trials at the tree stage
========================

====== ============================================ ============ =============== ===== ======= ============ ==================
trial  change against release 1.4's tree            mean SS, FF  builder's range depth buffers port skew    estimate, mW
                                                    (ps)         and skew (ps)                 SS, FF (ps)  (full, idle, SAO)
====== ============================================ ============ =============== ===== ======= ============ ==================
e0     release 1.4 (LVT ``BUFx12``, ``BUFx12f``,    396.1, 233.2 397.7-418.2, 20 9-12  2,761                37.03, 3.41, 14.93
       RVT ``ICGx1``, bound 25 ps)
e1     SLVT ``BUFx12f``, ``BUFx16f``, ``BUFx24``    362.9, 232.4 362.3-383.7, 21 10-15 3,040                40.55, 4.78, 17.34
       root
e2     e1, SLVT ``ICGx1`` gates                     325.6, 219.1 321.7-347.1, 25 8-11  2,887                39.66, 4.29, 16.64
e3     e1, SLVT ``ICGx2`` gates                     305.9, 207.0 302.0-322.9, 21 7-10  2,480   -10.0, 5.6   37.89, 3.70, 15.44
e4     e3, bound 40 ps (taken)                      273.8, 181.6 270.7-295.7, 25 8-12  2,451   -8.3, 10.5   37.19, 3.23, 14.75
e7, e8 e3, bound 33 and 50 ps                       as e4        as e4           as e4 as e4   as e4        as e4
e5     e3, clusters of 40 within 60 um              323.6, 217.2 316.8-340.0, 23 8-12  2,276                38.39, 4.31, 16.16
e6     e1, SLVT ``ICGx4`` gates                     321.4, 215.0 320.1-339.7, 20 10-15 4,323                not run
e9     e4 with SLVT ``ICGx3`` gates                 294.9, 198.8 292.4-311.9, 20 7-11  2,098                not run
f1     e4, clusters of 20 within 40 um              291.2, 198.4 287.9-310.5, 23 8-13  2,715   -8.1, 9.5    38.54, 3.82, 15.44
f2     e4, ``BUFx8`` to ``BUFx24`` in the list      285.0, 185.5 279.7-305.1, 25 7-11  2,414   -9.8, -7.5   36.40, 3.09, 14.15
f3     f2, clusters of 24 within 40 um              281.4, 189.6 276.6-301.3, 25 7-10  2,564   11.4, 12.1   36.44, 2.97, 14.15
f4     e4, non-default rule on every trunk level    as e4        as e4           as e4 as e4   as e4        as e4
f5     e4, slew aim scaled by 0.8                   286.8, 193.1 281.6-306.6, 25 7-11  2,431   -7.2, 5.8    37.28, 3.41, 14.84
g1     e4, copies of the gates allowed              as e4        as e4           as e4 as e4   as e4        as e4
t1     e4 below an own trunk: a root beside the     316.0, 211.7 300.0-336.8, 37 9-12  2,547   -21.0, 16.8  38.80, 4.86, 16.37
       pin, a spine buffer a band and one tap a
       grid cell (2 x 4) at its loads' centre
t2     t1, the tree built only on the tap nets and  not finished                                            not run
       the gated nets
h1     e4, ``ICGx2`` SLVT in gate stacks, ``ICGx1`` 310.9, 207.0 301.0-328.5, 27 7-11  2,557   -9.5, -15.4  38.81, 3.66, 15.95
       RVT elsewhere
h2     h1 with ``ICGx1`` LVT elsewhere              302.9, 201.0 296.3-322.6, 26 9-12  2,547   -12.9, -8.1  38.78, 3.77, 15.98
h3     h1 with ``ICGx2`` LVT elsewhere              282.6, 189.7 272.5-300.9, 28 7-10  2,456   -17.1, -11.6 37.21, 3.06, 14.68
====== ============================================ ============ =============== ===== ======= ============ ==================

The SLVT cells and the larger gate take 90 ps off the mean, and the bound of
40 ps 32 ps more, because the builder then pads fewer branches to the slowest
one. Bounds above 33 ps give the same tree. More buffer sizes, other clusters
and other gate sizes did not beat e4's latency. The power estimates were run
after release 1.5's sign-off (r30), and f2 and f3, with ``BUFx8`` to
``BUFx24`` in the list, gave less power in every run than e4 for 8 to 11 ps
more latency. f3 was then routed (below). Letting the builder copy clock
gates changed nothing.

The own trunk of t1 placed a ``BUFx24`` root beside the pin, one spine buffer
for each half of the core and six taps at the centres of their loads, and
moved the 314 loads of ``clk`` onto the taps. The builder buffered below each
tap again and padded the taps against each other, which gave 9 to 12 levels
and 316 ps. With a list of the tap nets and the 681 gated nets (t2), the
builder built each net's tree on its own, at 29 to 105 ps a net with no
balancing between them, and the run was stopped after 25 minutes. Neither
trunk was routed.

The slowest branches of e4 are the window's group gates: 24 gates of 640 or
960 registers each, whose registers spread over 95 to 151 um, at 128 to
165 ps from the gate's clock pin to its last register::

    DEPTH u_window.u_luma_store.g_group\[7\].u_group_gate.u_icg   clk 139.3 last 304.6 below 165.2 regs 960 gates 2
    DEPTH u_window.u_column.g_group\[2\].u_group_gate.u_icg       clk 164.4 last 300.7 below 136.3 regs 640 gates 2
    DEPTH u_linebuf.u_luma_bank.g_sram\[4\].u_sram.u_clock_gate.u_icg  clk 164.4 last 295.5 below 131.1 regs 1 gates 1

The builder reaches these gates after five trunk levels, four of them
padding, though they lie within 50 um of the pin.

Layout
======

e4 went into the flow as commit 7d6b5eb: the tree stage gives every clock gate
the SLVT ``ICGx2`` before the tree, and the settings take the SLVT buffers and
the bound of 40 ps. The whole flow then ran on 4 threads in the main build
folder from the floorplan on, because the settings changed.

============================================ ================== ==================
figure                                       release 1.4 (r28)  release 1.5 (r29)
============================================ ================== ==================
mean arrival of ``clk``, tree stage, SS      396.1 ps           273.8 ps
mean arrival, routed, SS and FF              381.3, 226.0 ps    264.8, 175.4 ps
leaf latency at SS, routed                   364.9 to 388.6 ps  252.9 to 276.0 ps
cells from the pin to a register             9 to 12            8 to 12
clock buffers, of them ungated               2,779, 162         2,467, 84
ungated trunk wire                           5.55 mm            5.03 mm
gated clock wire                             94.1 mm            93.4 mm
``ring_clk`` leaves at SS                    224.0 to 231.7 ps  185.0 to 190.4 ps
hold buffers on input port paths (SLVT)      267                155
flow's extracted slack, setup and hold       -17.8, +15.2 ps    +11.2, +15.4 ps
setup at SS, 1.7 GHz, sign-off               -15.8 ps           +12.1 ps
hold at FF, sign-off                         +15.0 ps           +15.3 ps
============================================ ================== ==================

Sign-off's fast configuration, ``--only slack,electrical`` on this layout::

    PASS  electrical   13 of 13 items passed, 335 s
    FAIL  slack        36 of 37 items passed, 337 s
            fail pending/*: nothing fails under the pending row ilf_fast:slack: remove the row
    figures: period_ns=0.58824 setup_slack_ns=0.012109 hold_slack_ns=0.015318

The fast grade's two pending rows were then removed (commit 1bba013).

SRAM clock pins
===============

The tree builder warned of slews of 216 and 213 ps on two SRAM clock nets in
release 1.4, and of 210 ps in every trial above. That is its estimate at the
tree stage. The routed pins at SS have these slews (rise, ps) and arrivals
(ps). At 1.7 GHz the high phase at the sixteen pins is 306.6 to 309.1 ps and
the low phase 279.2 to 283.0 ps, and at least 261.0 and 236.2 ps with the
early fall against the late rise (design review R37). The view sets no pulse
width and a minimum period of 157 ps.

============================ ============= ============= =============
SRAM                         1.4, 1.5 GHz  1.5, 1.5 GHz  1.5, 1.7 GHz
============================ ============= ============= =============
offset tables 0 to 5         21.6 to 23.7  19.3 to 21.3  19.3 to 21.3
chroma bank 0 to 4           22.4 to 23.6  20.2 to 21.5  20.2 to 21.5
luma bank 0                  23.1          19.5          19.5
luma bank 1                  38.7          36.1          36.1
luma bank 2                  44.8          40.2          40.2
luma bank 3                  68.7          63.3          63.3
luma bank 4                  72.9          71.4          71.4
arrival, all sixteen         357.8 to      237.3 to      237.3 to
                             404.9         297.2         297.2
============================ ============= ============= =============

The view's limit is 227 ps, and no net fails. The four slow pins of the north
bank have their buffers 35 to 95 um away, because the pins lie at the die
edge between macros, where no row is left, so the cause is the floorplan's
and not the tree's. Their TT slews (60.5 and 68.4 ps for SRAMs 3 and 4) are
in design review R37.

Power
=====

The three sign-off power runs at 1.5 GHz on this layout, split by
``make power-breakdown``, against release 1.4's (r28), in mW:

====================== ==================== ====================
kind                   1.4: full, idle,     1.5: full, idle,
                       SAO-only             SAO-only
====================== ==================== ====================
clock tree buffers     7.928 2.685 5.609    7.616 2.192 5.070
clock gates            0.458 0.109 0.289    0.746 0.227 0.485
flip-flop clock pins   5.194 0.267 2.526    5.190 0.267 2.528
flip-flop data         3.869 0.030 2.032    3.839 0.030 2.024
logic                  12.546 0.000 3.618   12.747 0.000 3.603
hold buffers           0.173 0.000 0.108    0.102 0.000 0.063
leakage                0.235 0.295 0.273    0.438 0.508 0.482
total                  30.403 3.386 14.456  30.678 3.224 14.255
idle, SAO-only share   11.14%, 47.55%       10.51%, 46.47%
====================== ==================== ====================

======================================= ================= =================
unit                                    1.4: full, idle,  1.5: full, idle,
                                        SAO-only          SAO-only
======================================= ================= =================
bilateral                               8.582 0.083 0.088 8.788 0.085 0.091
lane window registers                   5.518 0.217 1.156 5.548 0.132 1.004
lane pipeline                           2.621 0.135 1.985 2.551 0.057 1.909
window read and control                 2.243 0.086 1.896 2.327 0.085 1.916
held columns                            2.066 0.039 1.411 2.076 0.013 1.449
clock trunk                             1.522 1.498 1.522 1.691 1.637 1.691
row storage                             1.514 0.087 1.514 1.690 0.172 1.690
merge and output                        1.635 0.183 1.457 1.581 0.086 1.411
sequencer and input                     1.533 0.307 1.533 1.303 0.288 1.303
CC-SAO                                  1.257 0.163 0.200 1.279 0.096 0.168
column buffer                           0.494 0.076 0.493 0.518 0.100 0.518
SAO                                     0.475 0.002 0.301 0.400 0.002 0.220
line-buffer reader and writer           0.465 0.252 0.463 0.437 0.222 0.434
resets and other                        0.244 0.166 0.244 0.198 0.092 0.198
ports                                   0.118 0.002 0.077 0.108 0.001 0.071
ring and configuration                  0.075 0.075 0.075 0.098 0.097 0.097
rows above                              0.041 0.015 0.041 0.083 0.057 0.083
======================================= ================= =================

The new tree takes 0.49 mW off the clock buffers in idle, but the SLVT cells
give some of it back. Leakage rises by 0.21 mW, mostly in the gated buffers of
the window's stores (row storage, column buffer and rows above), whose
``BUFx12f`` leaks ten times as much in SLVT (40.8 against 4.0 nW at TT). The
gates draw 0.12 mW more in idle and 0.29 mW more at full load, because the
SLVT ``ICGx2`` takes about 2.7 times the RVT ``ICGx1``'s energy at its clock
pin. The ungated trunk draws 1.64 mW in idle against 1.50 mW, with half the
buffers but SLVT ones. Giving the gates outside the stacks a slower cell (h1
to h3) cost 9 to 37 ps of mean arrival at the tree stage, which the fast grade
does not have to spare (each 10 ps of latency costs the parameter paths about
2.5 ps), so it was not routed.

The three loads that release 1.4 added were weighed from the same runs. The
window's read registers load while ``in_ready`` is high (window read and
control, 1.92 mW in SAO-only and 0.09 mW in idle).
The output FIFO writes every lane beat at its write pointer, and the
parameter port registers' gate is open while ``par_ready`` is high (merge and
output, and sequencer and input, 2.71 mW together in SAO-only). The FIFO
entries and the parameter registers must load in the cycle of a take, which
only ``out_ready`` and ``par_valid`` tell, and neither may reach a gate
enable (Clocking, Stream inputs). The read registers could load a cycle late,
on ``beat_valid``, and ``mutant_read_gate_late``, which does that, passed
every bench run before the read gate rule. The specification and the gate
rule now hold them to ``in_ready``, and the saving, the cycles in which
``in_ready`` is high without a beat, was not measured. All three are unchanged.

=========================================== ========== ========== ========
figure at 1.5 GHz                           release    release    goal
                                            1.4        1.5
=========================================== ========== ========== ========
full load                                   30.40 mW   30.68 mW   31.2 mW
idle share                                  11.14%     10.51%     10.0%
SAO-only share                              47.55%     46.47%     46.2%
=========================================== ========== ========== ========

Trial f3 routed
===============

After r30 and r31, f3 ran the whole flow on 4 threads in a copy of the tree
(settings of commit 1bba013 with ``BUFx8`` to ``BUFx24`` SLVT in the list and
clusters of 24 within 40 um), then the fast configuration's slack and
electrical checks and the three power runs at 1.5 GHz::

    FAIL  electrical   11 of 13 items passed, 292 s
            fail slew/func/SS: 1 pins over; worst hold72342/Y 0.3246 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 295 s
    figures: period_ns=0.58824 setup_slack_ns=0.018138 hold_slack_ns=0.010836
    PASS power_ratio workload: 29.515 mW of standard-cell power (at most 31.2 mW)
    PASS power_ratio idle: 9.93% of the full-load standard-cell power (at most 10%)
    PASS power_ratio sao_only: 45.83% of the full-load standard-cell power (at most 46.2%)

============================================ ============== ==============
figure                                       release 1.5    f3
============================================ ============== ==============
mean arrival of ``clk`` at SS, routed        264.8 ps       270.3 ps
ungated trunk                                84 buffers,    80 buffers,
                                             5.03 mm        4.71 mm
setup at SS, 1.7 GHz, sign-off               +12.1 ps       +18.1 ps
hold at FF, sign-off                         +15.3 ps       +10.8 ps
slew over the limit                          none           one hold buffer,
                                                            324.6 ps of 320
full load, 1.5 GHz                           30.68 mW       29.52 mW
idle and SAO-only shares, 1.5 GHz            10.51, 46.47%  9.93, 45.83%
============================================ ============== ==============

f3 meets both power shares and the fast grade's setup goal, with 0.8 ps of
hold to spare over the goal, but one hold buffer on the route misses the slew
limit by 4.6 ps, so it does not sign off as it stands. It is not release 1.5:
a release needs its own recorded sign-off and release bars, about two and a
half hours here, and the slew miss needs an ECO step first. The electrical
miss, the whole sign-off, the 1.7 GHz power runs and the own checks were not
run on f3.

Not run
=======

The power runs at 1.7 GHz, the views, the equivalence proof and the scan
shift simulation ran in the release's ``make signoff`` (r30), not here. The
two designed trunks were judged at the tree stage only.
