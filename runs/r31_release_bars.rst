=====================================
r31: release bars of release 1.5
=====================================

On the build of r30, in the same clean checkout of commit 1bba013 with the
``runs/signoff.csv`` that r30 recorded, ``signoff run --release`` ran on each
configuration, one after the other and alone on the machine::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ilf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ilf_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

================== ============ ================== =============
configuration      result       time (measured)    largest process
================== ============ ================== =============
``ilf.toml``       PASS, 28     26 min 39 s        16.1 GB
``ilf_fast.toml``  PASS, 28     23 min 41 s        15.6 GB
================== ============ ================== =============

The record check compared the 17 figures of each configuration with r30's and
found every one within its bar. The lock check had nothing to compare in the
clean checkout and reads N/A. The project's own checks were not repeated;
their r30 results stand for the same layout.
