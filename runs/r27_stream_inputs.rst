=====================================================
r27: stream inputs off the clock gates, at 1.7 GHz
=====================================================

Release 1.3 missed the fast grade by 21.4 ps at SS on 72 endpoints (r26).
Every miss was a path from a stream input into a clock-gate enable, or into a
register behind a gate, whose clock did not arrive where the port budget
assumes. The RTL now opens every gate on registered state (see Clocking,
Stream inputs), and the flow's levers were taken again one by one. Each trial
is a whole flow from synthesis in a copy of the tree on 4 to 8 threads,
judged at SS in the flow's own extraction at the fast grade's SDC with
``scripts/path_classes.tcl``. The first trial ran in the main build folder.

Stream inputs against the gates
===============================

``make check-port-gates`` traces each stream input through the netlist to the
registers and clock-gate enables that it reaches without a register between.
On release 1.3's synthesized netlist it fails::

    miss	out_ready	u_output.g_entry[9].u_gate.u_icg/ENA
    miss	in_valid	u_window.u_read_gate.u_icg/ENA
    FAIL port_gates: 45 clock-gate enables reached from stream inputs in .../1_synth.v

and on the netlist of commit f691129 it passes, with ``in_valid`` and
``par_valid`` each reaching two registers at first (``in_ready`` and
``beat_valid``, ``par_ready`` and ``param_valid``) and ``par_valid`` one from
commit f691129 on::

    PASS port_gates: no clock-gate enable reached from 127 stream inputs; at most 78 registers from one (out_ready)

The 78 registers behind ``out_ready`` are the output registers, the FIFO's
count and pointers, ``head_valid``, ``output_taken`` and the sequencer's
picture state, all clocked at the mean.

Trials
======

============ ========================================================= ========== ===== ================================================
trial        change                                                    worst      ends  classes that fail (ends, worst ps)
============ ========================================================= ========== ===== ================================================
release 1.3  (r26, sign-off)                                           -21.4      72    FIFO entry gates (10, -17.0), ``in_valid`` gates
                                                                                        (10, -10.1), ``param_held`` and ``param_valid``
                                                                                        (43, -16.5)
t1           RTL 7005da0 and d387fe5, release 1.3's flow               -67.8      51    ``param_held`` (41, -67.8), ``param_ready``
                                                                                        (-34.3), ``param_valid`` (-23.0), ``in_data_q``
                                                                                        (5, -1.4)
t2a          ``par_data_q`` without its load multiplexer (6045e27),    -40.8      70    ``par_data_q`` (41, -40.8), ``param_ready``
             SLVT input port registers, offset -25 ps                                   (-24.6), ``out_data`` (19, -5.0)
t2b          t2a with offset -10 ps                                    -25.1      44    ``par_data_q`` (41, -25.1), ``param_ready``
                                                                                        (-22.3), ``param_valid`` (-20.1)
t3a          t2b, offset 0, SLVT hold buffers on the input ports       -38.8      129   ``param_ready`` (-38.8), ``par_data_q`` (41,
                                                                                        -25.0), bilateral terms (72, -18.2)
t3b          t2b, SLVT hold buffers, port registers behind gates       -25.9      14    ``param_ready`` (-25.9), ``param_valid``
             of their own                                                               (-21.4), ``par_data_q`` (11, -21.1)
t3c          t3b with offset 0                                         -34.8      44    ``par_data_q`` (41, -34.8)
t4a          t3b with ``par_valid`` into one register and              -26.5      59    ``par_ready`` (-26.5), ``par_data_q`` (34,
             ``par_ready`` rebuilt (f691129)                                            -16.4), window reads (8, -6.9)
t4b          t4a with offset -20 ps                                    -28.6      56    ``par_data_q`` (41, -28.6), ``par_valid_q``
                                                                                        (-20.0), ``out_data`` (9, -17.9)
t4c          t4a with offset 0                                         -23.4      64    ``par_ready`` (-23.4), ``par_data_q`` (40,
                                                                                        -22.7), ``out_data`` (10, -12.6)
t5a          t4a, ``par_ready``'s registers beside its pin, the        -6.9       2     ``par_ready`` (-6.9)
             registers behind ``out_ready`` at the mean
t5b          t5a with offset -15 ps                                    -30.5      46    ``par_data_q`` (41, -30.5), ``par_valid_q``
                                                                                        (-26.5)
t5c          t5a with offset -5 ps (commit c8bad9d)                    +3.3       0     none
============ ========================================================= ========== ===== ================================================

Slack is at SS and 1.7 GHz in ps. The offset is what the tree is asked for
the input port registers against the mean.

Cause and fix
=============

Once no input reached a gate, the parameter stream was all that missed. Its
budget leaves 201 ps inside the block at 1.7 GHz, and at FF its paths need
about 48 ps of minimum delay (the 5% derates on both ends of about 210 ps of
latency, the hold uncertainty and the 10 ps goal). The hold buffers that give
it cost twice that at SS. In t1 the parameter register lay 80 ps ahead of the
reference register's late arrival at SS and had a load multiplexer and three
hold buffers on its path::

    367.0  770.8 ^ input external delay
     25.6  798.2 ^ hold92277/Y (HB1xp67_ASAP7_75t_R)
     34.4  832.6 ^ input14395/Y (HB1xp67_ASAP7_75t_R)
     32.1  864.7 ^ _103178_/Y (AO32x1_ASAP7_75t_L)
    ...
    -67.8   slack (VIOLATED)

Each fix took one term off that path. The port register takes ``par_data``
with no multiplexer, a held copy keeps the word. The SLVT flop has a setup
of 15 ps at SS against 36 ps. The SLVT hold buffer one size up has about the
delay of the RVT one at FF and 10 to 20% less at SS. Port registers behind a
gate of their own lie in the tree as the gated registers do, ahead of the
mean by about half as much at FF as at SS (t3b: 10.2 and 4.9 ps), where the
free clock gave 20.7 and 4.2 ps. ``par_valid`` reaches one register, and
``par_ready`` and ``param_valid`` follow from registers, the five of
``par_ready`` in a row beside its pin. The tree's offset of 25 ps, which
served the gate enables, costs the parameter paths its full value at SS for a
fifth of it at FF, and is now 5 ps.

The routed slack still moves by up to 25 ps between trials that differ only
in the offset (t5a to t5c), so the offset is not a lever in itself; t5c's
settings were taken because they were the best routed result, not because
-5 ps is an optimum.

Hold on extracted wires
=======================

Sign-off's slack and electrical checks at 1.7 GHz on t5c's layout (built
again in the main folder, equal to t5c byte for byte) read::

    fail setup/func/SS: -0.000962 ns (at least 0), in_valid to u_sequencer.ready$_DFF_P_/D;
         1 of 63399 endpoints miss
    figures: period_ns=0.58824 setup_slack_ns=-0.000962 hold_slack_ns=0.008014

Hold at FF, +8.0 ps on ``out_ready`` to ``out_data[5]``, missed the goal of
+10 ps at both grades, where the flow's extraction had read +10.2 ps. The
ECO stage on the routed database was then changed, each step run from the
routed database of the same layout (from commit 85e2290 on, which loads the
held parameter word only with a word taken, the route gives +11.2 ps of setup
at 1.7 GHz and +4.7 ps of hold before the ECO):

======================================================== ============= ============= ==========================
ECO                                                      flow setup,   flow hold     sign-off (1.7 GHz)
                                                         1.7 GHz
======================================================== ============= ============= ==========================
hold to 13 ps everywhere, setup may fail (t5c's route)   -15.5         +13.0         not run
the same on commit 85e2290's route                       -49.0         +13.0         not run
hold repair that keeps setup                             +12.3         +4.7          not run
slower hold buffers on the port paths, setup to 0        +0.1          +5.4          not run
the same, setup to -20 ps, then any repair               -0.8          +11.9         +4.1 setup, +7.6 hold,
                                                                                     ``out_ready`` unbuffered
port paths to 15 ps, out_ready's to 13 ps, port nets     -17.8         +15.2         -15.3 setup, +13.2 hold,
kept from the repairs (48b7a44)                                                      ``out_ready`` unbuffered
a buffer put back on ``out_ready`` (40044b7, release)    -17.8         +15.2         see r28
======================================================== ============= ============= ==========================

Sign-off read the parameter paths' hold 4.3 ps below the flow's extraction
and ``out_ready``'s 2.2 ps below. On the parameter paths the two goals of
the fast grade cannot both be met: +10 ps of hold at FF takes about 20 ps of
setup at SS, where the route leaves 11 to 15 ps. The release takes the hold
goal, which both grades share, and leaves the fast grade's setup open.

Not run
=======

Sign-off ran on the release build only (below). The trials' port skew was
read from ``make port-timing``, not from sign-off.
