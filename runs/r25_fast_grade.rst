===================================================
r25: the 1.7 GHz grade, baseline and closure trials
===================================================

Release 1.2's layout (run r23's build, commit fe2bc42) was timed at 1.7 GHz
with sign-off's sdc, slack, clocks, constrained and exceptions checks under
``signoff/ilf_fast.toml``. Every check but slack passed, port skew and the
SDC check at 588.24 ps included::

    fail setup/func/SS: -0.057599 ns (at least 0), par_valid to u_input.param_valid$_DFF_P_/D;
         609 of 63191 endpoints miss, by 13.85 ns in all
    figures: period_ns=0.58824 setup_slack_ns=-0.057599 hold_slack_ns=0.013695

The minimum period is therefore 645.8 ps (1.55 GHz). Each trial below is a
whole flow from synthesis in a copy of the tree, judged by the flow's own
extraction at the fast grade's SDC, and by ``scripts/path_classes.tcl``
where its classes decided something. Sign-off's slack and clocks checks ran
on trial e13.

Failing endpoints by class
==========================

At 1.7 GHz, slow corner, the flow's extraction of each layout:

================================================ ================= =================
class                                            release 1.2       release 1.3 (e13
                                                 layout            settings, final)
================================================ ================= =================
bilateral ``sum_second``                         30, -61.0 ps      6, -5.8 ps
bilateral ``term_first``                         257, -59.6 ps     21, -13.5 ps
luma writer ``request_address``                  2, -59.9 ps       0
``u_input.param_valid``, ``param_ready``         2, -59.5 ps       2, -9.8 ps
CC-SAO ``class_first``                           12, -56.5 ps      1, -5.1 ps
``u_input.param_held``                           41, -54.9 ps      41, -16.5 ps
lane ``lane_out``                                55, -54.5 ps      0
window read gates (``in_valid``)                 4, -49.5 ps       4, -10.1 ps
output FIFO entry gates (``out_ready``)          11, -44.2 ps      10, -17.0 ps
inferred sequencer gates (``in_valid``)          25, -45.4 ps      6, -3.7 ps
================================================ ================= =================

Each cell gives failing endpoints and the worst slack. In all, 751 endpoints
missed by 17.0 ns on release 1.2's layout and 91 by 0.81 ns on release 1.3's,
where the slow corner alone reads -17.0 ps and both corners -22.8 ps.

====================== ================== =================
unit                   release 1.2        release 1.3
====================== ================== =================
``u_lane``             366, -61.0 ps      28, -13.5 ps
``u_window``           179, -59.9 ps      3, -10.1 ps
``u_input``            97, -59.5 ps       43, -16.5 ps
``u_linebuf``          4, -46.5 ps        0
top (inferred gates)   40, -45.4 ps       6, -3.7 ps
``u_output``           50, -42.8 ps       10, -17.0 ps
``u_sequencer``        12, -38.9 ps       0
``u_ring_config``      3, -16.9 ps        0
====================== ================== =================

Trials
======

========= ================================================================ ========== ========== =========
trial     change                                                           CTS        routed     routed
                                                                           worst ps   worst ps   hold ps
========= ================================================================ ========== ========== =========
e1        synthesis and every repair at 588.24 ps                          -101.7     -55.3      5.1
e2, e3    e1 with the tree builder's own gate copies, and skew on purpose  -101.7     -55.3      5.1
e4        e1 with the router's high effort                                 -98.4      -48.2      9.6
e5, e6    e4 with a skew bound of 70 ps, gate copies, skew on purpose      -86.0      -48.9      5.7
e7, e8    e4 with a latency of +120 ps on the 45 port-enabled gates        -          stopped    -
e9, e10   e4 with the port-enabled (or all) gates as leaves of the tree    -810,      stopped    -
                                                                           -1,900
e11, e12  e4 with copies of the port-enabled gates within 20 or 30 um      -87.3,     -48.0,     4.5,
                                                                           -90.7      -45.4      6.7
e13       e4 with the input port registers 25 ps ahead and SLVT gates      -61.9      -22.8      4.1
          at the stream inputs
e14       e13 with hold repaired to 5 ps before the extracted-wire stage   -61.9      -23.4      7.8
e15, e16  e13 with setup repair margins of 25 ps (and e14's hold)          -80.3      -42.8,     3.8
                                                                                      -44.9
e17       e13 with the SLVT gate in front of the input port registers too  -68.3      -28.9      4.6
e18, e19  e17 with LVT gates everywhere else (port gates LVT or SLVT)      -73.2,     -32.8,     4.8,
                                                                           -71.7      -43.3      5.9
========= ================================================================ ========== ========== =========

The routed figures are the flow's extraction, both corners; sign-off read
e13 at -21.4 ps and hold +2.7 ps at FF, with the port skew check passing::

    fail setup/func/SS: -0.021439 ns (at least 0), out_ready to u_output.g_entry[9].u_gate.u_icg/ENA;
         67 of 63191 endpoints miss, by 0.875 ns in all
    PASS  clocks       16 of 16 items passed

Trials e2 to e10 tried the tree builder's options on the gates that stream
inputs enable. With a skew bound of 25 ps it keeps no skew for purpose, and
with 70 ps it found nothing to gain, since before the tree the port budgets
count from the ideal clock. A latency on the gates' clock pins is not built
but timed as ideal on 1,244 registers, and gates marked as leaves drive their
registers unbuffered (edges of 2.2 ns). Trials
e11 and e12 copied each gate beside each group of its registers; the copies
were clocked about 40 ps later, but ``in_valid`` then fanned out to 106
copies across the die and its path to the enables grew by 60 ps.

Trial e13 is taken. The offset of 25 ps ahead of the mean needs less hold
padding on the input paths, and the SLVT gate has 23 ps less setup than the
RVT one. Its extracted-wire repair could not pad the parameter registers'
hold past 4.1 ps without breaking setup at 1.7 GHz, and sign-off read +2.7
ps, so the release flow lets hold repair break fast-grade setup there: hold is then 12.6 ps and setup -22.8 ps in the
flow's extraction. Trials e14 to e19 moved the routed worst slack by up to
20 ps either way with small changes, which is the spread of placement and
tree from run to run here, so none of them is counted as a gain.

What stays open
===============

At 1.7 GHz the parameter registers lie about 50 ps ahead of the mean at SS
and 3 to 7 ps behind it at FF (e17), though the tree is asked for 25 ps ahead
at both: the clock gates in front of most registers are RVT and slow down
more from FF to SS than the LVT buffers in front of the port registers. With
a minimum delay of 0 their hold at FF needs padding that costs 2.5 times its
delay at SS. The gate enables behind ``out_ready`` and ``in_valid`` have the
port budget less the gate's early clock. Both need a change of the pipeline
or of its clock gating (an enable computed a cycle earlier, or FIFO entries
written without ``out_ready``), which release 1.3 did not make. No RTL
changed.
