=======================
r04: power grid rebuild
=======================

The flow's drop analysis on the r02 grid read 95% on VDD and 10.6% on VSS,
and sign-off read 154.8% and 84.0% (r03). The SRAM supply pins are horizontal
M4 stripes, parallel to M8, and the stacks from M4 to the M8 straps over the
SRAMs were all dropped by the grid generator, so every SRAM VDD pin floated.
Over the logic there was no M8 at all, so an M9 strap that no pad sat on was
fed only along the M1 and M2 rails.

M8 cannot run over the rows with stacks down to the rails, because it runs
along them and the grid generator builds no stack through a layer that holds
straps of the same grid. Narrow M8 straps over each rail and an M3 bridge
failed the same way. The rails now reach M8 through M5 straps of 0.12 um at a
2.976 um pitch for each pair, and M8 and M9 carry 1.6 um straps with a VDD and
a VSS strap every 10 um over the whole core. The SRAMs join through M5 straps
in macro grids, and the stacks into M8 and M9 use a cut pitch of 0.114 um.

Drop on a placed design, with 100 mW of cells spread by area, the SRAMs at 3.0
and 1.2 mW, 0.7 V and the real pad source points:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - r02 grid
     - 95%
     - 10.6%
   * - SRAM pins joined, M8 over the SRAMs only
     - 58.5%
     - 28.8%
   * - M5 rail straps, M8 and M9 every 12.5 um
     - 2.72%
     - 2.22%
   * - M5 rail straps, M8 and M9 every 10 um
     - 0.82%
     - 1.29%

The M5 straps depart from the specification's power on M8 and M9 only. They
take about 8% of M5. Not checked in this run: routing over the new grid, the
DRC deck on its vias, and sign-off's drop at the workload's power.
