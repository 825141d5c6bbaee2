=====================================
r01, r02: trial netlist and placement
=====================================

The first synthesis of the full RTL at six lanes gave 76,893 cells, 76,643 of
them logic (buffers aside), with 30,115 registers and 13,269 um2 of standard
cells. That is within 4% of the planned 80,000 cells, so ``LANES`` stays at six
(review finding R4) and nothing was added or cut. SLVT took 3.1% of the cells.
The synthesis settings are those of the committed synthesis script: SS
libraries of all three flavours, registers kept, clock gates inferred on
enables of four bits or more with ICGx1, and the smallest drives barred.

The synthesis estimate missed the clock by 122 ps. Its worst paths were all in
the first lane stage::

    g_lane[5].u_lane.classifier[8] -> g_lane[5].u_lane.u_ccsao.class_first[1]   -104 ps, 19 cells
    g_lane[0].u_lane.band[0] -> g_lane[0].u_lane.u_bilateral.partial_second[2]  -102 ps
    u_sequencer.row -> u_sequencer.in_ready                                     20 cells

With scan flip-flops the cells take 15,809 um2, against the 13,230 um2 that
the plan estimated (review finding R7), so the outline at 63% and 2:1 grew to
162.54 x 325.08 um (core 50,751 um2).

Placement with the flip-flops swapped for scan ones, chains not yet stitched
and ideal clocks reached a worst setup slack of -2.45 ps in the first script
and +10.99 ps, TNS 0, at 64.4% utilization in the second. The remaining worst
paths are the bilateral adder stage (``u_bilateral.index_first`` to
``partial_second``, 19 cells with a carry chain of five full adders), the
window registers into the bilateral and SAO index stage (15 to 18 cells), and
the merge and clip from the east lanes to the output register on the west
edge (``lane_out`` to ``u_output.out_data``, 14 cells). With no margin left
for the clock tree and wires, these three get an RTL fix before the tree is
built.

Not run: hold at SS and FF, the clock tree, routing and IR drop. The grid has
M9 straps over the whole core, but M8 straps only over the SRAMs, because M8
runs parallel to the M2 rails and the grid generator could not join M8 straps
over the rows to them (PDN-0179). That departs from the plan's M8 straps every
30 um and is left for the first IR run to judge.
