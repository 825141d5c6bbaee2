==============================
r13: sixth whole sign-off run
==============================

Commit ae4cb52 carries the window unit gated by group and by the CTU's
filters (r10), the scan chains ordered by clock net (r11), the grid without M5
straps (r12) and the frozen outline. It was built from a clean checkout and an
empty build folder with ``make signoff SIGNOFF_FLAGS="--record -j 8"``, which
took 71 minutes in all, of which the whole sign-off took 48. The whole sign-off ended in SIGNOFF PASS::

    SIGNOFF PASS ilf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_ctu_cycles=4227 bench_latency_cycles=10 synth_cells=81675 die_area_um2=53366
      core_area_um2=51268 cell_area_um2=17652 wire_length_um=7.7247e+05 power_mw=132.6
      setup_slack_ns=0.00857 hold_slack_ns=0.008359

and every own check passed after it::

    Verdict: EQUIVALENT (exit 0)
    SCAN SHIFT PASS: 8 chains
    PASS utilization: 64.4% of 51268 um2, outline set at 63%, ceiling 72%
    PASS supply_on_signal_layers: 15138 supply wires on signal layers, longest 3.87 um (at most 5), 439 um2 in all (at most 1000)
    PASS views: 0 checks failed
    PASS reset_x
    PASS slvt build/ilf/6_final.v: 12.74% SLVT (at most 28%), 11781 of 92490 cells
    PASS gated build/ilf/6_final.v: 99.58% of flip-flops behind clock gates (at least 90%), 30340 of 30467
    workload (test=workload): standard cells 28.734 mW, SRAMs 103.871 mW (estimate)
    idle (test=idle): standard cells 2.811 mW, SRAMs 103.790 mW (estimate)
    sao_only (test=sao_only): standard cells 12.890 mW, SRAMs 103.795 mW (estimate)
    PASS power_ratio idle: 9.78% of the full-load standard-cell power (at most 15%)
    PASS power_ratio sao_only: 44.86% of the full-load standard-cell power (at most 50%)

The split of ``make power-breakdown`` on this layout, by kind, mW::

    by kind, mW: workload, idle, sao_only
      clock tree buffers                  6.972    2.221    4.876
      clock gates                         0.455    0.121    0.295
      flip-flop clock pins                4.941    0.236    2.286
      flip-flop data                      3.740    0.026    1.870
      logic                              12.075    0.000    3.129
      hold buffers                        0.397    0.000    0.243
      leakage                             0.153    0.207    0.191
      total                              28.734    2.811   12.890

Against r10 the grid and the scan order took 0.6 mW of clock tree from the
SAO-only run and 0.3 mW from idle. The largest units of the SAO-only run are
now the window's read multiplexers and control (1.8 mW), the lane pipeline
(1.8 mW), the held columns (1.4 mW), the row storage (1.4 mW), the sequencer
and input (1.3 mW) and the clock trunk (1.2 mW).

A first run of the same changes, on commit 2b39a9b, failed one check::

    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 53720 (at most 53367)

The floorplan then derived the outline from every synthesis, and the window
unit's 187 um2 of scan cells took the die to 163.89 x 327.78 um. Commit
ae4cb52 keeps the frozen 163.35 x 326.70 um while the derived die lies within
3% of it (+0.7%). Setup fell from +20.2 ps on the larger die (r12) to +8.6
ps on the frozen one.

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r13
   * - setup slack at SS, ps
     - +21.5
     - +8.6
   * - hold slack at FF, TT, SS, ps
     - +3.9, +16.7, +24.5
     - +8.4, +17.4, +29.5
   * - worst clock pin slew at TT, ps
     - 29.7
     - 28.2
   * - clock latency and skew at SS, ps
     - 309, 35
     - 335, 33
   * - placed cells, of them hold buffers
     - 100,149, 12,111
     - 92,490, 2,055
   * - cell area, um2, and utilization
     - 18,193, 67.2%
     - 17,652, 66.2%
   * - static drop, worst rail
     - 2.38% (16.6 mV)
     - 1.41% (9.8 mV)
   * - supply on M3 to M7 other than pads, um2
     - 4,035
     - 439
   * - standard-cell power, workload, idle, SAO-only, mW
     - 31.86, 3.74, 21.09
     - 28.73, 2.81, 12.89
   * - idle and SAO-only shares
     - 11.7%, 66.2%
     - 9.8%, 44.9%
   * - power with the SRAMs (estimate) at the workload, mW
     - 135.7
     - 132.6
   * - mutants caught, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - checks passed, failed
     - 28, 0
     - 28, 0

The worst setup path is the input from ``par_data`` to the parameter
register, whose budget is counted from the mean clock arrival; r11 saw such
paths move by about 10 ps between placements. The mutant survivors are those
of r08's two running-flag mutants, the context gate, the acknowledge
synchronizer, and a new one, the bilateral strength test held true, which
changes only the power (see Verification). The bench runs took 43 s together,
and sign-off noted that over 40 s slows its gate-level and mutant checks. The
DRC deck ran on 113 of the die's 561 windows, as sign-off draws them.

Not run: the release bars (``--release``).
