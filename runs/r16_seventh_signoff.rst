================================
r16: seventh whole sign-off run
================================

Commit 7932934 carries the port registers of r15, the hand-off constraints
and models for each sign-off mode, and the checks of the gate and line-buffer
rules. It was built from a clean checkout and an empty build folder with
``make signoff SIGNOFF_FLAGS="--record -j 8"``, which took 62 minutes in all.
The whole sign-off ended in SIGNOFF PASS::

    SIGNOFF PASS ilf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_ctu_cycles=4227 bench_latency_cycles=10 synth_cells=81675 die_area_um2=53366
      core_area_um2=51268 cell_area_um2=17795 wire_length_um=7.9796e+05 power_mw=133.84
      period_ns=0.66667 setup_slack_ns=0.014247 hold_slack_ns=0.010018

and every own check passed after it::

    Verdict: EQUIVALENT (exit 0)
    SCAN SHIFT PASS: 8 chains
    PASS utilization: 64.5% of 51268 um2, outline set at 63%, ceiling 72%
    PASS views: 0 checks failed
    PASS bench_rules: 12 runs, contexts by component: bilateral off 348, bilateral at strength 0 308,
      SAO off 257, SAO of type off 319, CC-SAO off 352
    PASS reset_x
    PASS slvt build/ilf/6_final.v: 13.08% SLVT (at most 28%), 12270 of 93772 cells
    PASS gated build/ilf/6_final.v: 99.58% of flip-flops behind clock gates (at least 90%), 30340 of 30467
    PASS power_ratio idle: 12.62% of the full-load standard-cell power (at most 15%)
    PASS power_ratio sao_only: 46.57% of the full-load standard-cell power (at most 50%)

The layout is the same as that of trial I of r15: setup, hold and the port
report came out equal to the figure.

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - r16
   * - setup slack at SS, ps
     - +8.6
     - +14.2
   * - hold slack at FF, TT, SS, ps
     - +8.4, +17.4, +29.5
     - +10.0, +16.0, +27.8
   * - worst setup path at SS
     - ``par_data[38]`` into its register
     - ``u_window.u_chroma_reader.buffer[161]`` to ``scan_out[5]`` (func,
       output path; the worst into a register is ``par_data[21]`` to
       ``u_input.param_held[21]``, +16.0 ps), as sign-off's slack report
       names them; an earlier version of this row said "into the window"
   * - port skew at SS, TT, FF, ps (at most 33.3)
     - 18.0, 20.3, 21.0
     - 20.1, 12.4, 14.7
   * - clock latency and skew at SS, ps
     - 335, 33
     - 368, 48
   * - worst clock pin slew at TT, ps
     - 28.2
     - 29.9
   * - placed cells
     - 92,490
     - 93,772
   * - cell area, um2
     - 17,652
     - 17,795
   * - static drop, worst rail
     - 1.41% (9.8 mV)
     - 2.19% (15.3 mV, VSS)
   * - standard-cell power, workload, idle, SAO-only, mW
     - 28.73, 2.81, 12.89
     - 29.96, 3.78, 13.95
   * - idle and SAO-only shares
     - 9.78%, 44.86%
     - 12.62%, 46.57%
   * - power with the SRAMs (estimate) at the workload, mW
     - 132.6
     - 133.8
   * - mutants caught, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - bench runs in sign-off, s
     - 43
     - 40
   * - checks passed, failed
     - 28, 0
     - 28, 0

``make port-timing`` on the final layout, with the flow's extraction::

    ports ss par: 44 registers, offset -13.0 to -8.7 ps (mean -11.7), distance to pin mean 6.7 max 124.4 um,
      42 ports padded with 158 hold buffers
    ports ss par inputs: setup 12.3 ps, hold 51.7 ps
    ports ff par inputs: setup 147.7 ps, hold 21.7 ps
    ports ss in inputs: setup 15.4 ps, hold 87.6 ps
    ports ss out inputs: setup 29.4 ps, hold 47.5 ps

The power breakdown puts the rise of the idle share in the clock tree
buffers, 3.17 mW against 2.22 mW in r13, and 8.04 against 6.97 mW at the
workload. The port registers now lie in a column along 300 um of the west
edge, and the tree reaches them with the offset asked for, which lengthened
the latency and the ungated trunk. The drop rose with it: the worst VSS point
is an SRAM clock buffer at the north edge, beside the column of ``in_data``
registers. Both stay within their limits (15% and 3%).

Sign-off's ``rtl`` check noted that 48 of its 93,129 compare points, bits of
lane 0's ``u_bilateral.sum_second``, rest on 20,000 random cycles rather than
a proof. The project's own proof of the final netlist against the RTL is
complete. The mutant check's five survivors are those of r13; sign-off's
bench has no probes, so the gate and line-buffer rules that catch three of
them run in ``check-bench-rules`` alone. The bench runs took 40 s, at the
edge of the 40 s that sign-off notes as slow. The DRC deck ran on 113 of the
die's 561 windows.

Not run in r16: the release bars, which r17 ran on the same build inputs.
