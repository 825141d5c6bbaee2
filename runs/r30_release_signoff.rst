===========================================
r30: release 1.5 signed off at both grades
===========================================

A clean checkout of commit 1bba013 ran ``make signoff SIGNOFF_FLAGS=--record``
with ``build/`` linked to an empty folder. The flow ran on 4 threads and built
the layout that the main build folder had built from the same inputs in r29:
the final DEF and netlist are byte for byte the same. Each sign-off ran alone,
then the own checks beside the power runs::

    SIGNOFF PASS ilf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ilf_fast: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: period_ns=0.58824 setup_slack_ns=0.012109 hold_slack_ns=0.015318

The whole target took 1 h 33 min (measured) with a largest process of
15.4 GB, and returned 2 because ``check-power-goals`` failed::

    PASS power_ratio workload: 30.678 mW of standard-cell power (at most 31.2 mW)
    FAIL power_ratio idle: 10.51% of the full-load standard-cell power (at most 10%)
    FAIL power_ratio sao_only: 46.47% of the full-load standard-cell power (at most 46.2%)

At 1.7 GHz the shares were 10.32% and 46.35% (goals 15% and 50%) of
34.68 mW. Every other own check passed: equivalence (``EQUIVALENT``), scan
shift on all eight chains, floorplan, views of the three modes, the
abstract's pins, the bench rules with the read gate in all twelve runs,
four-state reset, SLVT share (19.98%, 18,882 of 94,482), gated share
(99.55%) and the port-gate check.

=============================== ============ ============ ============ ============
figure                          1.4, 1.5 GHz 1.4, 1.7 GHz 1.5, 1.5 GHz 1.5, 1.7 GHz
=============================== ============ ============ ============ ============
setup at SS                     +62.7 ps     -15.8 ps     +90.5 ps     +12.1 ps
hold at FF                      +15.0 ps     +15.0 ps     +15.3 ps     +15.3 ps
drop, worst rail                1.35%        1.53%        1.64%        1.86%
port skew at SS                 10.2 ps      10.2 ps      7.7 ps       7.7 ps
clock pin slew at TT            27.5 ps      same         24.3 ps      same
mean arrival of ``clk`` at SS   381.3 ps     same         264.8 ps     same
cell area                       18,047 um2   same         17,970 um2   same
full-load standard-cell power   30.40 mW     34.40 mW     30.68 mW     34.68 mW
idle, SAO-only shares           11.14, 47.55 11.02, 47.48 10.51, 46.47 10.32, 46.35
mutants caught, all, control    28/30, 18/20 same         28/30, 18/20 same
=============================== ============ ============ ============ ============

The worst setup path at SS is ``out_ready`` to ``u_output.out_data[29]`` at
both grades, where release 1.4's was ``par_data[17]`` to
``u_input.par_data_q[17]``. The mean arrival is ``make clock-tree`` on the
routed layout. The drop rose
with the SLVT clock cells' current, at the leaf buffers of the lanes
(``clkbuf_leaf_12_clk`` at 120.6, 197.6 um).

In a timing session of the routed layout the worst fast-grade path read
+15.8 ps with the constraints read before the parasitics and +10.1 ps the
other way round, because the port budgets then count from another reference
register. Sign-off reads +12.1 ps.

The lock check had nothing to compare in the clean checkout and reads N/A.
The release bars are r31.
