=============================
r15: port registers and gates
=============================

The worst setup path of r13 and r14 was ``par_data[38]`` into
``u_input.param_held[38]`` at SS, +8.6 ps, and the next four ``par_data`` bits
lay within 4 ps of it. The register sat 90 um from its pin, and four hold
buffers (``hold13384`` to ``hold13386`` and ``hold15007``) took 135 ps of the
arrival at SS. The new ``make port-timing`` read the r14 layout at each corner
in a session of its own, with the flow's extraction:

====================================== =========== =========== ===========
port registers of r14                  in          par         out
====================================== =========== =========== ===========
offset from the mean at SS, ps         -11 to +12  -14 to -6   -14 to +16
offset from the mean at FF, ps         +2 to +12   -1 to +3    +1 to +19
mean distance to the pin, um           70          91          150
hold buffers on the data bits          320         122         0
====================================== =========== =========== ===========

The parameter registers were at the mean at FF, not behind it. At FF the
hold check compared the reference register's early arrival (177.4 ps) with
the parameter register's late one (212.3 ps), and the referenced input delay
took no reconvergence credit, so a register at the mean still needed about
43 ps of minimum delay against the 20 ps of its input buffer. The padding
follows from the derates and sign-off's reference register, not from a late
branch. The clocking notes derive the bound.

Trials
------

Each trial ran the flow from placement to the final layout on commit 507c245
with the changes below, in about two minutes, and ``make port-timing`` read
the result. The flow's results did not change with the thread count (8 and
12 gave the same layout).

===== ================================================ ======== ======= =======
trial change                                           par in,  worst   hold
                                                       SS, ps   port,   cells
                                                                SS, ps
===== ================================================ ======== ======= =======
A     registers at the pins, all 183 asked -24 ps       7.4      7.4     2,569
B     A with a setup margin of 35 ps                    2.6      -7.4    2,853
C     registers at the pins, inputs asked -12 ps        14.8     14.8    2,501
D     registers at the pins, no offset                  12.0     12.0    3,117
E, G  inputs with one register asked -20 ps             20.5     11.6    2,165
F     inputs with one register asked -28 ps             7.8      -3.6    2,227
H     all input registers asked -16 ps                  9.4      0.8     3,465
I     H with the LVT gate on 45 input-enabled gates     12.3     12.3    2,268
J     I with a setup margin of 25 ps                    7.7      7.7     -
===== ================================================ ======== ======= =======

In A the outputs took 129 hold buffers on ``out_data``, because an early
launch on a short path to the pin needs padding at FF, so later trials leave
the output registers at the mean. A request of -24 ps put ``in_valid``'s
registers 39 ps ahead at SS, past sign-off's 33.3 ps. Between trials the
worst input path was mostly one of the clock gate enables from ``in_valid``
and ``out_ready``, whose gates see the clock 100 to 140 ps ahead of the mean
and had an RVT gate with 60 ps of setup at SS. It moved by up to 27 ps
between placements. The LVT gate (42 ps) took ``out_ready``'s gates from
0.8 ps (H) to 29.4 ps (I). Raising the setup margin (B, J) did not help: the
repair spent area and the port paths came out worse.

Trial I is committed (2cf8550). Sign-off's slack and electrical checks on its
layout::

    PASS  electrical   13 of 13 items passed, 271 s
    PASS  slack        36 of 36 items passed, 274 s
    figures: period_ns=0.66667 setup_slack_ns=0.014247 hold_slack_ns=0.010018

======================================= =========== ===========
figure                                  r14         trial I
======================================= =========== ===========
setup, sign-off, SS, ps                 +8.6        +14.2
hold, sign-off, FF, ps                  +8.4        +10.0
worst setup into ``par_data``, SS, ps   +4.5        +12.3
worst setup into ``in_``, SS, ps        +19.1       +15.4
worst setup into ``out_ready``, SS, ps  +14.2       +29.4
port registers from the mean, SS, ps    -14 to +16  -21 to +6
port registers from the mean, FF, ps    -1 to +19   -7 to +13
mean distance to the pin, par, um       91          7
hold buffers on ``par_data``            122         157
hold buffers on ``in_data``             320         284
hold buffers on ``out_data``            0           0
hold cells in the block                 2,055       2,268
======================================= =========== ===========

Stream slacks in this table are the flow's extraction, read by
``make port-timing``; the first two rows are sign-off's. The hold buffers on
the input data bits did not go away: the register beside its pin has a
shorter minimum delay, which takes back what the 5 to 7 ps of offset at FF
gave. The setup margin of 33 ps at SS across the block was not reached. It
is held back by the input padding (three or four buffers of about 40 ps each
at SS on every ``par_data`` and ``in_data`` bit), by the clock gate enables
from ``in_valid`` (15 ps) and by lane paths of the bilateral filter and the
chroma reader at 14 to 20 ps, which the repair leaves at its 10 ps margin.

Not run on the trials: the whole sign-off and the project's other checks,
except the floorplan check and sign-off's early check on trial I, which
passed, and the views and their check, which passed on trial I.
