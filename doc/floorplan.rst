=========
Floorplan
=========

The block is a 2:1 rectangle with its long side on the west, where all three
wide interfaces enter and leave. Data enters at the west edge, gets its window
on the west side, runs east through the six lanes to their CC-SAO offset SRAMs
and comes back west to the output register, which does the merge and the clip
next to the ``out_`` pins. The ten line-buffer SRAMs stand in two banks along
the north and south edges, east of a strip that is kept for the logic at the
pins. The ring node and the scan ports sit on the south edge, west of the
chroma bank.

The floorplan is built by ``flow/floorplan.tcl``, ``flow/macros.tcl``,
``flow/pins.tcl`` and ``flow/pdn.tcl`` from the values in
``flow/settings.tcl``. Each script finds its objects by query and uses no
fixed coordinates. The figures below are those of run r05 (see ``runs/``)
unless another run or a derivation is given.

The fast grade of releases 1.3 to 1.5 keeps the outline, the SRAM places,
the pins and the power grid, because the chip takes one macro for both
grades. Release 1.5 changes only the clock tree, whose latency budget is
derived from the sink groups' places in Clocking (Clock tree). Release 1.4 adds one placement rule: the five registers that
``par_ready`` is decoded from sit in a row beside its pin. Its
levers lie in placement and the clock tree: the input port registers'
offset, the Vt of the clock gates at the stream inputs, and copies of those
gates beside their registers, which were tried and not taken (see the
clocking page). Placing the lanes' adders against the window region that
feeds them was not tried, because the lanes' paths closed at the fast grade
with the new repair target alone.

Outline
=======

The outline is derived from the synthesized area at 63% utilization and an
aspect ratio of 2. Flip-flops are counted as the scan flip-flops that replace
them after the floorplan, because the swap happens inside the outline.

====================================================== ==============
item                                                   value
====================================================== ==============
standard cells after synthesis                         13,891 um2
standard cells with scan flip-flops                    16,111 um2
line-buffer SRAMs, 10 x 16.72 x 84 um                  14,045 um2
offset SRAMs, 6 x 8.36 x 42 um                         2,107 um2
cells and SRAMs                                        32,263 um2
core at 63%                                            51,211 um2
die, width rounded up to a multiple of 0.27 um         163.35 x 326.70 um
core, 2.16 um inside the die on each side              159.03 x 322.38 um
core area                                              51,268 um2
====================================================== ==============

The cell areas are those of the synthesized netlist of commit 62df54e, which
r05 built, with 79,531 cells and 30,442 registers. The SRAM sizes are those of
the kit's LEF abstracts. Scan growth is 2,220 um2, 16% of the synthesized cell
area. The die width is a multiple of 0.27 um so that the core holds whole
sites and rows.

The outline has grown with each synthesis, from the 153 x 305 um first assumed
(design review R7) to 162.54 x 325.08 um in r01 and to 163.35 x 326.70 um in
r05. It was fixed together with the pin order at RTL freeze, and the
specification's limits hold the die to at most 53,367 um2. The floorplan still
derives the outline from each synthesis in the same way, and keeps the frozen
one unless the derived die area differs from it by more than 3%, where it
stops and the outline has to be derived again. The window unit's change of
r10 added 187 um2 of scan cells (16,305 um2), which derives a die of
163.89 x 327.78 um, 0.7% over the frozen one, so the outline stays and the
starting utilization is 63.3%.

Note that 63% counts the SRAMs as fully used. The standard cells alone fill
16,111 of the 35,116 um2 that the SRAMs leave free, which is 46%. After
placement, clock tree and repair r05 had 18,606 um2 of cells, 68.1%
utilization by the same count. The floorplan check holds the setting at 63%
and the placed share to at most 72%.

Macro placement
===============

================== ===== ================================ ===================== ==================
macros             count place                            orientation, W to E   pins face
================== ===== ================================ ===================== ==================
luma line buffer   5     row on the north edge, flush     R0 MY R0 MY R0        west strip or a
                         with the east edge                                     common channel
chroma line buffer 5     row on the south edge, flush     R0 MY R0 MY R0        west strip or a
                         with the east edge                                     common channel
CC-SAO offsets     6     two columns of three on the      R0                    west
                         east edge of the middle band
================== ===== ================================ ===================== ==================

The line-buffer SRAMs have their pins on the left edge in R0 (M4). The west
macro of each bank faces the west strip, and the other four pair up as MY and
R0 across a common 10 um pin channel, with their backs 2 um apart. The bank is
5 x 16.72 + 2 x 10 + 2 x 2 = 107.6 um wide, which leaves a west strip of
159.03 - 107.6 = 51.43 um beside each bank. Between the banks the middle band
is 322.38 - 2 x 84 = 154.38 um high.

The line buffer is written and read in a few percent of the cycles, and the
banks can stand away from the pins. Its long wires get register stages in the
line-buffer bank logic and never sit on the latency path.

Offset copy k serves lane k and is placed in row k/2 from the north, with even
copies in the west column and odd copies in the east column. Lanes 0 to 3 are
the luma lanes and lanes 4 and 5 the Cb and Cr lanes, and the chroma tables
sit in the south row. The two columns are 2 x 8.36 + 10 = 26.72 um wide
together. The four vertical gaps above, between and below the three rows are
each (154.38 - 3 x 42) / 4 = 7.1 um, rounded to the row grid.

Channels and halos
==================

========================== ========= ===============================================
item                       value     purpose
========================== ========= ===============================================
halo round every SRAM      1.0 um    no cells against a macro edge
pin channel                10.0 um   tracks for the pins of two facing SRAMs
back gap                   2.0 um    between the backs of two SRAMs in a bank
shortest row piece         12.0 um   narrower pieces are removed
tap distance               25 um     well taps in every row
========================== ========= ===============================================

Row pieces narrower than 12 um are removed, so the pin channels and back gaps
hold no cells and keep their tracks for the SRAM pins. The 7.1 um gaps between
the stacked offset SRAMs are not cut by rows and can hold cells.

Pins
====

The pin order is ``constraints/pin_order.txt``, which lists each edge in order
and is frozen with the RTL. ``flow/pins.tcl`` places the pins in that order and
the floorplan check compares the placed order with the file.

====== ===== ====== ================================================================
edge   pins  layer  order
====== ===== ====== ================================================================
west   192   M4     north to south: ``in_valid``, ``in_ready``, ``in_data[0:59]``,
                    ``clk``, ``rst_n``, ``par_valid``, ``par_ready``,
                    ``par_data[0:63]``, ``out_valid``, ``out_ready``,
                    ``out_data[0:59]``
south  53    M5     west to east: ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
                    ``ring_in_data[0:15]``, ``ring_out_valid``,
                    ``ring_out_data[0:15]``, ``scan_en``, ``scan_in[0:7]``,
                    ``scan_out[0:7]``
====== ===== ====== ================================================================

The west pins are spread over the whole core height on the 0.048 um track
grid. The pitch is the largest whole number of tracks that fits, which is 34
tracks (1.632 um) for 322.38 um and 192 pins, and the group of 311.7 um is
centred. The south pins run east from the core's west edge to 10 um short of
the chroma bank, at no more than 2 um pitch. With the r05 outline that strip
is 41.43 um, so the pitch is 16 tracks (0.768 um) and the 53 pins take
40.7 um.

The north and east edges carry no signal pins.

Regions
=======

================================================== =============================================
logic                                              place
================================================== =============================================
I/O registers, parameter queue, sequencer          next to their pins on the west edge
output register and FIFO, merge and clip           next to the ``out_`` pins
window unit (row storage, column buffer, window    the whole west side, beside both banks and in
registers, line-buffer staging)                    the west of the middle band
six lanes                                          horizontal stripes in the east of the middle
                                                   band, each running east to its offset SRAM
ring node and configuration                        south edge, west of the chroma bank
================================================== =============================================

The window unit takes the whole west side because the row storage and column
buffer alone need about 7,800 um2 before routing, too dense for the west half
of the middle band (design review R6). The west strip gives
2 x 51.43 x 84 = 8,640 um2 beside the banks, and the middle band
159.03 x 154.38 = 24,551 um2, of which the offset columns take
26.72 x 154.38 = 4,125 um2.

The placer puts the clock gate of each SRAM at the edge of its macro (for the
CC-SAO offsets, just above it), and the buffer behind the gate stands 2 um
off the macro on its pin side, so the 25 fF clock pin sits at the end of a
short wire. The gate of all configuration registers lands among the 44 gates
below it in the middle band (at 112, 119 um in run r22, trial h3).

No region or fence is set in the flow. Global placement is timing driven at a
target density of 0.70 and puts the units where their connections pull them.
The round trip through the lanes is paid in the output stage, because each
lane returns one sum to the west edge. The SAO and CC-SAO offsets are added to
the sample inside the lane, so only the bilateral add and the clip lie between
the lane's last register and the output register. In r05 no path of that
stage was among the misses. The density and congestion maps of a placement
have not been recorded, and whether the window unit and lanes land as
intended is open.

Power grid
==========

============ ============================ ========= ========== ========================
layer        use                          width     pitch      extent
============ ============================ ========= ========== ========================
M1, M2       VDD and VSS rails            0.018 um  row        every row
M8           VDD and VSS straps           0.3 um    1.62 um    the whole core
M9           VDD and VSS straps, pins     1.6 um    10 um      the whole core
============ ============================ ========= ========== ========================

The pitch is that of one net. Each M8 strap lies over every third rail of its
own net, so every rail lies either under an M8 strap of its net or clear of
M8. On M9 a VDD and a VSS strap alternate every 5 um with 3.4 um between
them, starting 2.5 um from the core edge, and the M9 straps are the block's
supply pins. M8 joins M9 with cuts at 0.114 um pitch.

The grid generator lays the rails, the straps and the cuts between M8 and M9.
It builds no via stack through a layer that holds straps of its own grid, and
M8 runs along the rails, so the flow's grid script draws the stacks itself
through the database, single cuts on each layer's tracks with pads of the
minimum area:

- two stack columns 0.384 um apart from each rail up to each M9 strap of its
  net, ending on M8 where an M8 strap of the net lies over the rail,
- four columns from the SRAMs' M4 supply pins under each M9 strap of their
  net, with bridges on M5 of at most 3.9 um from a pin under an M8 strap of
  the other net to its stacked neighbour,
- between the M9 straps, stacks from the SRAM pins within 0.45 um of an M8
  strap of their net, with a jog on M7,
- at a rail end more than 2 um past its last stack, such as beside an SRAM
  halo, a stack with a jog on M7 of at most 0.54 um to the nearest M8 strap
  of its net.

Design review R5 asked for straps of 1.6 um or wider at most 30 um apart. The
M9 straps keep that. M8 carries narrower straps at a finer pitch, 18.5% of the
layer for each net against 16% for the 1.6 um straps at 10 um, because a wide
M8 strap over a rail of the other net stops that rail's stack. Run r12 records
the comparison with the grid of r04.

Supply on the signal layers
---------------------------

The requirement places power on M8 and M9 only, above the M1 and M2 rails.
Apart from the stacks' landing pads, the grid keeps to that except for the
short M5 bridges and M7 jogs above and ten M3 bridges of 0.57 um in the top
row beside the west chroma SRAM, 439 um2 of M3 to M7 in all. The grid of r04
reached M8 through M5 straps of 0.12 um in every 2.976 um, 4,035 um2 or about
8% of M5. The floorplan check holds each supply wire on M3 to M7 to 5 um and
their total to 1,000 um2.

Supply sources
--------------

The block is fed from bumps above it. Each rail has a 16 um pad every 50 um in
both directions, with VDD pads centred at (12.5 + 50 i, 12.5 + 50 j) um from
the die's lower-left corner and VSS pads offset by 25 um in x and y.
``scripts/power_sources.py`` models each pad as points 4 um apart along the M9
straps of its net that lie under it, and writes them into
``signoff/ilf_power.toml`` (``make power-sources``). With the r05 outline 28
VDD pads and 18 VSS pads lie over straps of their net. Two straps of a net
pass under each pad, with four points on each, except under the seven VDD
pads on the east edge, which catch one strap.

IR budget
---------

================================================ ==================
item                                             value
================================================ ==================
line-buffer SRAMs, 10 x 3.0 mW (estimate)        30.0 mW
offset SRAMs, 6 x 1.2 mW (estimate)              7.2 mW
standard cells at full load (planning estimate)  about 100 mW
total                                            about 137 mW
current per rail at 0.7 V                        196 mA
power density over 0.0513 mm2                    2.7 W/mm2
current per VDD pad, 28 pads                     7.0 mA
current per VSS pad, 18 pads                     10.9 mA
limit, 3% of 0.7 V                               21 mV
================================================ ==================

The SRAM figures are the specification's estimates. The review found that one
source point per bump scales to about 5% at 3.05 W/mm2. At 2.7 W/mm2 the same
scaling gives about 4.4%, which is why each pad is modelled by points along a
strap.

================================================ =============================== =====
analysis                                         drop                            run
================================================ =============================== =====
flow, placed, 100 mW of cells spread by area     0.82% on VDD, 1.29% on VSS      r04
sign-off, routed, workload power                 1.64% (11.5 mV), worst rail     r05
================================================ =============================== =====

The sign-off figure rests on the SRAMs' estimated power and is an estimate as
well. The 3% holds for the drop inside the block, from the source points down
to the cells. The drop in the bumps and the package is the chip's, and the two
add (see Integration).

Routing layers
==============

============ =========================================================
layer        use
============ =========================================================
M1           cell pins and rails
M2 to M7     signal routing
M4 to M7     clock routing
M3, M5, M7   short supply bridges and jogs of the via stacks
M4           west pins and SRAM pins
M5           south pins
M8, M9       supply straps only
============ =========================================================

The top signal layer is M7 and the top supply layer M9, as the specification's
limits state. The floorplan check fails a design with a signal pin above M7,
and holds the supply wires on M3 to M7 to the bounds in Supply on the signal
layers.
