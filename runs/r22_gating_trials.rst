==========================================================
r22: clock gates for the trunk, hold cells and margins
==========================================================

The trunk of r20's tree costs 3.08 mW in every run (r20), so these trials
took sinks off it in the RTL and rebuilt the whole flow from synthesis. A
new synthesis names its logic cells anew, so the power estimate of the tree
stage rates their activity poorly, and each candidate was measured by
sign-off's three power runs on its routed layout. Sign-off's slack and
clocks checks ran on the last one (h3).

======= ======================================================== ======== ===== ======== ============ ========
trial   change on r20                                            workload idle  SAO-only trunk        area
                                                                 mW       mW    mW       buffers      um2
======= ======================================================== ======== ===== ======== ============ ========
g3      a gate in each SRAM wrapper, one over the configuration  29.745   2.871 13.224   126          17,873
        registers, a kept BUFx6f beside each SRAM clock pin
g5      g3, and gates over the lane valids with the CC-SAO read  29.905   3.294 13.667   180          17,866
        flags and over the line-buffer readers' control
s1      synthesis with a power goal, no RTL change               30.921   4.687 14.916   -            -
h3      g3, with the HB delay cells for hold and the repair on   29.693   2.892 13.031   126          17,812
        extracted wires to 15 ps of setup and 10 ps of hold
======= ======================================================== ======== ===== ======== ============ ========

Area is the standard cells' without fill, taps and decaps, by the same count
that gives 17,815 um2 for r20. The shares of h3 are 9.74% idle and 43.89%
SAO-only. The SRAMs' estimated power fell from 103.9 mW in every run to
62.1 mW at full load and 39.3 mW in idle and SAO-only, since a gated macro is
clocked only for an access.

The ungated trunk of g3 has 126 buffers and 2.21 mW in idle against r20's
182 and 3.08 mW. Its 16 SRAM gates arrive 232 to 296 ps at SS and the macro
pins 321 to 428 ps against a register mean of 389 ps, so the tree balanced
them as design review R22 asked. In the flow's extraction the worst path
through an SRAM's read data had 32 ps of setup slack, the SRAM gates' enables
94 ps, and hold into the macros 82 ps at SS.

Without a buffer behind it (trial g2, tree stage only), each SRAM gate drove
its 25 fF pin alone, with an edge of 216 ps in the tree's own report. With
ICGx2 for every gate on top of g3 (g4), the tree stage estimate gained 0.3 mW
at full load and lost 0.4 mW in idle.

g5 took 41 more flip-flops off the trunk, and their clock pins drew 0.07 mW less in
idle, but its new synthesis and placement gave the tree builder a trunk of
180 buffers, which cost 0.52 mW more in idle than g3's. The tree builder's
trunk moves that much between placements, so g5 was left out as measured.
Asking the SRAM pins 15 ps early on g5's placement (g7) grew the trunk to
274 buffers. s1's synthesis had 1.4% more cells and 96 more inferred clock
gates, and lost on every run.

g3 took the cell area 48 um2 past release 1.1's 17,825 um2: its extracted
hold was -0.7 ps before the last repair, which added 696 cells. The HB delay
cells, which the kit's bar on the smallest cells had kept out of repair, give
about twice the delay of a BUFx4 for its area at SS. On g3's placement they
left 2,631 hold cells against 3,167 (2,296 of them HB1xp67) and 61 um2 less
area (h3). The same change on g5's placement saved 132 um2.

The repair on extracted wires acted only below zero slack, and r20's flow
left 13.7 ps of setup and 9.8 ps of hold. It now acts below 15 ps of setup
and 10 ps of hold, so that release 1.1's margins (14.2 ps and 10.0 ps by
sign-off) are kept. On h3 the flow ended at 15.5 ps and 13.7 ps, and
sign-off's slack check gave +20.8 ps of setup at SS (``par_valid`` to
``u_input.param_valid``) and +13.7 ps of hold at FF
(``u_window.u_region.g_lane[3].center_bif[11]`` to ``center_bif[7]``, along a
scan chain).

The port report of h3 (flow extraction) names 186 hold cells on 61 ``in_``
ports, 82 on 42 ``par_`` ports and 2 on one ``out_`` port, against 269, 133
and 0 in r20, since each delay cell holds more. The input port registers lie
7 to 13 ps ahead of the mean at SS, and sign-off's clocks check passed at
every corner.

The flow repeats exactly: at eight threads (f3, f5) the tree stage of g3 and
g5 came out equal to the four-thread runs, and h3 rebuilt from its
placement alone (h6) equal to h3. A first clean build of the committed flow
(commit 31068f2), which also let the delay cells into the placement's
repairs, gave a placed design on which the tree builder made 4,721 clock
buffers against 2,711. That build was stopped before its sign-off, and the
placement keeps the delay cells out since commit 5c079ad.
