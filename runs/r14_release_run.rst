=========================
r14: release run for 1.0
=========================

Commit 1341381 was checked out clean into an empty build folder, built with
``make final gds views`` and judged with ``signoff run signoff/ilf.toml
--release -j 8``, which applies the release bars and allows no open item. It
took 46 minutes in all and ended in SIGNOFF PASS::

    SIGNOFF PASS ilf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: bench_ctu_cycles=4227 bench_latency_cycles=10 synth_cells=81675 die_area_um2=53366
      core_area_um2=51268 cell_area_um2=17652 wire_length_um=7.7247e+05 power_mw=132.6
      setup_slack_ns=0.00857 hold_slack_ns=0.008359

The layout is the one of r13 bit for bit in every figure above, and the record
check compared the run with ``runs/signoff.csv`` as r13 wrote it. Commit
1341381 differs from ae4cb52, which r13 built, only in documents and in that
file. The project's own checks were not repeated in this run; their results on
the same layout are those of r13. The CI test command (``.ci/run``) passed on a
clean clone of the same commit with an empty home folder in 31 minutes, while
this run shared the machine.
