==============================
r07: fourth whole sign-off run
==============================

Commit 132d2de carries four rows of cuts in the stacks from M5 to M8 and takes
power over the sustained part of each bench run. Its layout was built from a
clean build folder, and the whole sign-off run with ``--record`` ended in
SIGNOFF FAIL with 25 checks passed and three failed. The static drop, which
failed in r06, now passes at 2.36% (16.5 mV), and DRC stays clean with four
rows of cuts. The report's lines::

    slack       output_setup/func/SS: -0.078956 ns, u_linebuf.u_chroma_bank.read_select[0]/QN to scan_out[4]; 2 of 88 endpoints miss
    electrical  slew/func/SS: 1 pins over; worst hold42667/Y 0.3232 ns (at most 0.32)
    clocks      slew/func/TT: 63.701 ps (at most 60), u_ring_reset_core.stage[1]/CLK; 2 of 30442 pins over

Every register-to-register path meets setup at SS, and hold is +2.5 ps at FF.
The misses are all at the edges of what the flow checks:

- ``scan_out`` carries a 300 ps budget in functional mode, but the flow's own
  constraints time it only for hold, so repair never sees the chain end's
  setup. The chain end of this layout lies far from its pin.
- The hold buffers that global-route repair adds come after its slew repair.
- The tree is built to 40 ps at SS on placement estimates, and routing raised
  two ungated leaves of reset synchronizers.

A fifth layout, with scan_out's functional budget given to the flow and a
slew repair after hold padding (commit d970547), moved the placement and the
flow's own extracted timing read -22.8 ps on lane stage-three paths
(``g_lane[3].u_lane.lane_out``), which r07 meets. That change was taken back
without a sign-off run, and the three misses are open items.

Power ratios on the layout of r06 with the sustained windows: the full-load
standard-cell power is 31.45 mW, idle 3.72 mW (11.8%, limit 15%) and SAO-only
20.99 mW (66.7%, limit 50%). The SRAMs add 102.9 mW in every run, an
estimate. The window unit's storage and the clock tree above the clock gates
take about 11 mW whatever the filters do, which is why SAO-only misses.

Other figures: 79,602 logic cells, 30,442 registers, 104,328 placed cells,
cell area 18,536 um2, utilization 67.9%, wire length 759,229 um, power
135.5 mW with 103.9 mW of SRAM (an estimate), clock latency 305 ps, skew
51 ps, port skew 10 ps, mutants 90% and 85%, coverage 100%. SLVT is 7.7% and
the gated share 99.59% on the final netlist of r06.
