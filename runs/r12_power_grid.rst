=========================================
r12: power grid without the M5 rail straps
=========================================

The grid of r04 feeds the M1 and M2 rails to the M8 straps through M5 straps of
0.12 um, a VDD and a VSS strap in every 2.976 um, which take about 8% of M5
(4,035 um2 of the 51,268 um2 core). The grid generator cannot replace them,
because M8 runs along the rails and it builds no stack through a layer that
holds straps of its own grid. In this run it lays only the rails, the M8 and
M9 straps and the vias between M8 and M9, and the flow's grid script draws the
via stacks itself through the database.

M8 now carries straps of 0.3 um on every third rail of their own net (1.62 um
pitch for each net), in place of 1.6 um straps at 10 um. Every rail then lies
either under an M8 strap of its own net, where its stack ends on M8, or clear
of M8, where the stack passes up to M9. The M9 straps are those of r04 and
keep the supply sources of the sign-off configuration. The stacks are single
cuts from the tracks of each layer, with pads at the minimum area:

- two stack columns per rail under each M9 strap of the rail's net, 0.384 um
  apart;
- four columns from the SRAM supply pins under each M9 strap, and bridges on
  M5, at most 3.9 um long, from the pins under an M8 strap of the other net to
  their stacked neighbours;
- between the M9 straps, stacks from the SRAM pins within 0.45 um of an M8
  strap of their net up to that strap, with a jog on M7;
- at a rail end more than 2 um past its last stack, for example at an SRAM
  halo, a stack with a jog on M7 of at most 0.54 um to the nearest M8 strap of
  its net.

The first attempt kept the 1.6 um M8 straps and read 2.07% of drop on VDD and
2.51% on VSS at placement, because the rails under an M8 strap of the other net
reached M9 only over M3 bridges. The narrow M8 straps and two columns brought
placement to 0.85% and 1.39%, but the flow's analysis after routing read 6.39%
on VSS at a rail end beside an offset SRAM, 9 um past its last stack. The rail
end stacks and the stacks to M8 over the SRAMs came from that result. One
version of the SRAM bridges joined pins of the north and south banks through
the logic, 160 um long on M5; bridges now stop at any gap over 3 um.

Results on the same netlist and floorplan (the flow repeats a run exactly):

.. list-table::
   :header-rows: 1

   * - figure
     - M5 rail straps (r04 grid)
     - stacks to M8 and M9
   * - drop at placement, 100 mW of cells by area, SRAMs at 3.0 and 1.2 mW, VDD
     - 0.82% (5.7 mV)
     - 0.57% (4.0 mV)
   * - same, VSS
     - 1.31% (9.2 mV)
     - 1.22% (8.5 mV)
   * - flow's drop after routing (SS, 0.63 V), VDD
     - 2.96%, at an offset SRAM
     - 1.98%, at cells
   * - same, VSS
     - 2.20%, at an offset SRAM
     - 2.47%, at cells beside an offset SRAM
   * - sign-off drop at the workload's power, VDD
     - 2.38% (16.6 mV), at an offset SRAM
     - 1.45% (10.2 mV), at a clock buffer
   * - same, VSS
     - 2.30% (16.1 mV), at an offset SRAM
     - 1.52% (10.6 mV), at an SRAM clock buffer
   * - global route, gcell edges over capacity (tracks)
     - 122 (129)
     - 63 (65)
   * - same after repair
     - 115 (117)
     - 55 (55)
   * - congestion report entries after repair, worst overflow
     - 97, 4
     - 41, 3
   * - router violations
     - 0
     - 0
   * - setup and hold slack after extraction, ps
     - +26.4, +4.9
     - +8.6, +10.5
   * - supply wiring on M3 to M7 other than pads, um2
     - 4,035 (M5 straps)
     - 439 (bridges and jogs)

The overflow is all horizontal in both grids and lies mostly in the strip
between the logic and the west chroma SRAM at the south edge. Sign-off's drc
check passed on the new layout with 0 violations, on 113 of the die's 561
windows. The SRAMs gain most: the flow's analysis puts their worst drop at
4.1 mV on VDD and 8.3 mV on VSS, against 18.6 and 13.8 mV with the M5 straps.

The comparison above was made on commit 2c7ad6b, with the r08 netlist. The
grid was then built with the closure commit's RTL and scan order, where the
flow gave +18.4 ps of setup and +7.8 ps of hold, and sign-off's grid, routing,
slack, electrical and ir checks passed::

    PASS  grid         7 of 7 items passed, 90 s
    PASS  electrical   13 of 13 items passed, 295 s
    PASS  slack        36 of 36 items passed, 298 s
    PASS  routing      6 of 6 items passed, 671 s
    PASS  ir           2 of 2 items passed, 848 s
    figures: setup_slack_ns=0.020165 hold_slack_ns=0.007057 ir_drop_pct=1.315

Setup at SS is +20.2 ps and hold +7.1 ps at FF, and the worst rail drops
1.32% (9.2 mV), so the grid was taken. That layout had the die of 163.89 x
327.78 um that the floorplan then derived from the larger synthesis (see r10).
On the frozen outline, in r13, the drop is 1.41%.

Open points:

- The flow's analysis reads more VSS drop than with the M5 straps, at a hot
  cluster of cells beside the west offset SRAMs. Its rails end 9 um past their
  last M9 stack, and their end stacks land on a 0.3 um M8 strap that M9 feeds
  only every 10 um. Sign-off's analysis, with the real bump points, does not
  see it.
- The grid still puts supply metal on the signal layers: the M5 bridges over
  the SRAMs, the M7 jogs and ten M3 bridges of 0.57 um in the top row of the
  west strip, where the last rail is too close to the end of the M9 straps,
  439 um2 in all. The floorplan check now holds each such wire to 5 um and
  their total to 1,000 um2, and fails on the M5 straps of r04.
- The setup slack of +8.6 ps in the comparison's placement was not studied;
  the closure commit's placement gave +18.4 ps.
