==============================
r08: fifth whole sign-off run
==============================

Commit 86bb8a3 carries three layout fixes for the misses of r07 and one RTL
change from the second design review (R12: outside a picture only a
picture-start word is taken). Its layout was built from a clean build folder,
and the whole sign-off run with ``--record`` ended in SIGNOFF PASS with 28
checks passed and six not applicable, in 33 minutes with eight threads. The
project's own scripts then passed, except the SAO-only power ratio.

The fixes, and the r07 lines that they answer:

- ``clocks slew/func/TT: 63.701 ps (at most 60), u_ring_reset_core.stage[1]``.
  The leaf that drove these flip-flops also carried four line-buffer SRAM
  clock pins, 113 fF on one ``BUFx12``, because the tree stage hung each SRAM
  pin on its nearest register leaf. The tree's repair does not reach leaf
  nets, so tightening its bound to 40 ps in r06 had not helped. Each SRAM pin
  now gets a leaf buffer of its own beside the macro, fed from the net above
  its nearest register leaf. The worst clock pin is 29.7 ps at TT.
- ``slack output_setup/func/SS: -0.078956 ns ... read_select[0]/QN to
  scan_out[4]``. The chain ended on a line-buffer read select with a fan-out
  of over a hundred, so ``scan_out`` hung at the end of that net's buffer tree.
  A first fix (the lightly loaded flip-flop nearest the end of the chain's own
  order) left ``scan_out[6]`` at -80 ps, because every scan port is at the
  south-west corner and that chain's strip lies 150 um east. Each chain now
  ends on the lightly loaded flip-flop nearest its port. The stitch also read
  the pin locations wrongly (the found flag was taken for x), which the same
  commit mends.
- ``electrical slew/func/SS: worst hold42667/Y 0.3232 ns (at most 0.32)``. The
  ECO stage now holds data nets to 300 ps on its extracted wires and repairs
  them when over. This layout had none over, and sign-off reads every pin
  within the library's 320 ps.

Giving the SRAMs their own buffers also cut the hold buffers from about
17,000 to 12,111, since the SRAM paths no longer meet a leaf skewed by the
macro load.

.. list-table::
   :header-rows: 1

   * - figure
     - r07
     - r08
   * - setup slack at SS, ps
     - -79 (scan_out[4]); registers met
     - +21.5
   * - hold slack, ps
     - +2.5 (FF)
     - +3.9 (FF), +24.5 (SS)
   * - worst clock pin slew at TT, ps
     - 63.7
     - 29.7
   * - clock latency and skew, ps
     - 305, 51
     - 309, 35
   * - placed cells, of them hold buffers
     - 104,328, about 17,000
     - 100,149, 12,111
   * - cell area, um2, and utilization
     - 18,536, 67.9%
     - 18,193, 67.2%
   * - static drop, worst rail
     - 2.36%
     - 2.38% (16.6 mV)
   * - power at the workload (SRAMs an estimate), mW
     - 135.5
     - 135.7
   * - checks passed, failed
     - 25, 3
     - 28, 0

The project's scripts on this layout: equivalence of the final netlist with
the RTL (the prover accepted it), scan shift through all eight chains with no
wrong bit, floorplan and pin order, four-state reset, SLVT 10.6% of the final
netlist's cells and 99.58% of flip-flops behind clock gates all pass. The
power ratios, taken on the same layout by ``make check-power-runs
check-power-ratio``::

    workload (test=workload): standard cells 31.864 mW, SRAMs 103.868 mW (estimate)
    idle (test=idle): standard cells 3.740 mW, SRAMs 103.790 mW (estimate)
    sao_only (test=sao_only): standard cells 21.085 mW, SRAMs 103.795 mW (estimate)
    PASS power_ratio idle: 11.74% of the full-load standard-cell power (at most 15%)
    FAIL power_ratio sao_only: 66.17% of the full-load standard-cell power (at most 50%)

The SAO-only share stays open. The instances' power, each logic cell counted
with the unit whose registers it feeds, puts about 10.7 mW of the SAO-only
run's 21.1 mW in the window unit's registers and logic and 6.9 mW in the clock
tree, of which about 3 mW runs even when idle. Within the window region, the
lanes' window registers take 2.7 mW and the held columns 1.1 mW. SAO reads the
same group rows and columns as the bilateral filter, and of the twelve
neighbours in a lane's window it uses the two of its edge class. Gating the
other neighbours and the bilateral filter's own rows of the held columns when
no lane filters bilaterally would save about 2.5 mW, with their clock leaves,
and leave the share near 58%. A change that lowers the window unit's power in
both runs alike would need to save about 10 mW of its 13 mW. Meeting 50% needs
a different window unit, for example row storage in SRAM, which no run has
tried.
