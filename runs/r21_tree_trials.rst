=============================================
r21: clock tree and repair trials on r20
=============================================

Each trial rebuilt the clock tree stage from r20's placement (``3_place.odb``
of commit 87be5e2) with one setting changed, and was judged by the power
estimate of that stage with the activity of r20's three power runs
(``scripts/power_estimate.tcl``, now ``make power-estimate``) and by the
flow's slack after the tree's repair. On r20's own tree the estimate gave
30.233, 3.773 and 14.117 mW for the workload, idle and SAO-only runs, against
sign-off's 30.250, 3.771 and 13.833 mW on the routed layout. The tree
repeats exactly for unchanged inputs, and four trials whose change did not
reach the tree builder came out equal to r20 to the last digit.

===== ============================================== ======== ===== ======== ========= ====================
trial change                                         workload idle  SAO-only setup, ps latency, ps
===== ============================================== ======== ===== ======== ========= ====================
r20   none                                           30.233   3.773 14.117   -17.4     338 to 380
t1    tree cells BUFx4, BUFx6f, BUFx8, BUFx12f       30.952   3.992 14.306   -20.7     392 to 418
t2    tree cells BUFx4, BUFx6f, BUFx8, root BUFx12f  30.826   3.901 14.524   -44.8     448 to 475
e4    tree cells BUFx12f, BUFx16f, BUFx24            31.526   4.058 14.935   -29.8     380 to 425
e1    skew bound 40 ps                               30.233   3.773 14.117   -17.4     the same tree
c3    slew aim 55 ps                                 31.557   3.969 14.912   -28.3     421 to 463
c1    clusters of 40 within 60 um                    30.094   3.644 13.928   +1.4      347 to 385
c2    clusters of 20 within 40 um                    31.190   3.774 14.128   -7.9      374 to 404
c4    ICGx2 for every clock gate                     29.817   3.736 13.623   +11.9     350 to 384
k1    ICGx2 and clusters of 40 within 60 um          31.056   4.208 14.491   -20.8     383 to 421
e3    ICGx4 for every clock gate                     29.842   3.894 14.022   +8.8      327 to 359
e2    no early clock for the input port registers    30.037   3.624 13.861   -20.4     374 to 396
t3    delay cells HB2xp67, HB4xp67 in the tree list  30.233   3.773 14.117   -17.4     the same tree
p1    power recovery after the tree's repair, 100%   30.233   3.773 14.117   -17.4     nothing changed
p2    the same at 50%                                30.233   3.773 14.117   -17.4     nothing changed
===== ============================================== ======== ===== ======== ========= ====================

Setup is the flow's worst slack at SS right after the tree's repair, which
later stages repair further (r20 ended at +13.7 ps in the flow). The tree
builder sizes its cells by load: with smaller cells it built more levels and
about twice the buffers (t1: 5,853 against 2,679), and with larger ones the
same tree of larger cells. The skew bound of 25 ps did not bind (e1), and
delay cells barred from use are dropped from the list (t3). Stronger clock
gates shortened the tree under each gate (c4, e3), but the gates' own power
rose, and together with larger clusters the tree builder made 4,179 buffers
(k1), so the gains of c1 and c4 do not add. Dropping the input port
registers' early clock (e2) saved 0.15 mW in idle, but hold at the tree stage
fell to 1.6 ps from 10.1 ps, which means more hold padding on the ports.

The power recovery of the repair (p1, p2), and a trial of it on r20's routed
layout before the repair on extracted wires (r1), took back every move: the
router found no change that saved area or power at no cost in slack.

None of these trials reaches the 3 mW cut of full load that release 1.2 aims
at, nor the 0.8 mW cut of idle that its 10% share needs. The largest gains
(c4, 0.4 mW at full load, and c1, 0.13 mW in idle) are within the spread that
the tree builder shows between placements (r22), so neither was taken. The
levers that moved the trunk itself are the clock gates of r22.
