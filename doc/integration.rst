===========
Integration
===========

``ilf`` is one flat hard macro with its sixteen SRAMs inside. It sits between
the deblocking filter and the adaptive loop filter, takes its parameter words
from the parser and its configuration from the ring. The three wide interfaces
are on the west edge, the ring and scan ports on the south edge, and the
supply is fed from bumps above the block. The ports, streams, ring packets and
registers are specified in Interface, and the function in the specification.

Hand-off views
==============

================ ================================== ================ ===============
view             file                               made by          state
================ ================================== ================ ===============
layout           ``build/ilf/6_final.gds``          ``make gds``     r08, passes DRC
abstract         ``build/ilf/views/ilf.lef``        ``make views``   r08
timing, SS       ``build/ilf/views/ilf_ss.lib``     ``make views``   r08
timing, FF       ``build/ilf/views/ilf_ff.lib``     ``make views``   r08
netlist          ``build/ilf/views/ilf.v``          ``make views``   r08
parasitics       ``build/ilf/views/ilf.spef``       ``make views``   r08
constraints      ``build/ilf/views/ilf.sdc``        ``make views``   r08
pin order        ``constraints/pin_order.txt``      in the checkout  written
================ ================================== ================ ===============

The Liberty views are timing models of the routed block with its extracted
parasitics, one for each corner. They are written without a driving cell on
the ports, and the chip's drivers time the input arcs. Arcs through an SRAM
rest on the SRAMs' typical-only view and are estimates. The netlist has
no fill, tap or decap cells. The abstract blocks all layers that the block
uses, and no chip wiring crosses it.

The constraints by mode are ``constraints/ilf_func.sdc`` and
``constraints/ilf_shift.sdc``, which both source ``constraints/ilf.sdc``. That
file takes the mean clock arrival from the sign-off command's SDC procedures,
so it needs the sign-off installation to be read. The SDC written with the
views has the reference registers resolved.

RTL freeze
==========

The RTL is frozen at commit 818f330. The pin order of
``constraints/pin_order.txt`` is part of the hand-off and does not change
after the freeze. The outline follows from the area synthesized at that
commit: 13,592 um2 of standard cells (79,827 cells), 16,140 um2 once the
flip-flops are scan ones, and 16,152 um2 of SRAM, at 63% utilization and 2:1,
which gives a core of 51,268 um2 and a die of 163.35 x 326.70 um. A later RTL
change needs a reason from a report, a review or a failing test. Commit
30186cf is one: outside a picture the core takes only a picture-start word
(design review R12). It changed no pin and no outline.

Pins and edges
==============

The west edge carries 192 pins on M4 and the south edge 53 pins on M5, in the
order of ``constraints/pin_order.txt``. The north and east edges have no
signal pins. Floorplan gives the order, pitch and layers. The pin order is
frozen with the RTL, and the block is only handed off with the pin order
unchanged since then. The outline, 163.35 x 326.70 um, was fixed at the RTL
freeze and has not changed since.

The supply pins are the M9 straps, which run the full core height with a VDD
and a VSS strap alternating every 5 um.

The external delays of the ports are in the port budget table of Clocking.
The deblocking stage, the parser, the loop filter and the ring must meet them
at the block's pins, counted from the mean arrival of the block's own clock at
its registers. ``out_ready`` reaches load enables inside the block without a
register, and the loop filter must drive it within its 300 ps.

Clocks
======

``clk`` (1.5 GHz) enters on the west edge between the ``in_`` and ``par_``
groups, and ``ring_clk`` (100 MHz) on the south edge. The two are asynchronous,
and no phase relation is assumed. In scan shift both run at 10 ns. Both clocks
must run while either reset is asserted. The block's clock tree starts at
each clock pin, and its insertion delay is in the Liberty views. In r08 the
core clock had 309 ps of latency at SS and 35 ps of skew.

Reset sequence
==============

At power-up both ``rst_n`` and ``ring_rst_n`` must be asserted together,
because the core's half of the configuration crossing is reset by the ring
reset and everything else in the core by the core reset. Each must be held
low for at least the specification's minimum of 5 ``ring_clk`` cycles (50 ns,
75 ``clk`` cycles) with both clocks running. Either may later be asserted
alone, with the effect that the specification gives.

After the resets end:

#. The ring node acts on flits from the fourth rising ``ring_clk`` edge that
   samples ``ring_rst_n`` high.
#. The core reset ends at the third rising ``clk`` edge that samples
   ``rst_n`` high, and the streams can take transfers from then on.
#. The configuration registers and all three offset tables must be written
   over the ring, and a commit written, before the first picture. Table
   contents are undefined after a core reset.
#. The first parameter word must carry the picture-start flag.

The parser and the deblocking stage must be reset with the core, from the same
``rst_n``, and restart at a picture start. The beats carry no framing, so a
core reset in mid-picture would otherwise frame the old CTU's remaining beats as
a new one. To avoid that, the core takes no word without the picture-start flag
outside a picture, and a stream that carries on past a core reset stops
instead.

Configuration ring
==================

========================== ========================================
item                       value
========================== ========================================
node number                5
pass-through latency       8 ``ring_clk`` cycles for each flit
spacing between requests   10 ``ring_clk`` cycles, else busy
========================== ========================================

The node number is a constant of the ring node, and another number needs an
RTL change.

Scan
====

========= ============= ===================================== ==========
chain     clock         ports                                 length
========= ============= ===================================== ==========
0 to 6    ``clk``       ``scan_in[0:6]``, ``scan_out[0:6]``   4,318 or 4,319
7         ``ring_clk``  ``scan_in[7]``, ``scan_out[7]``       211
========= ============= ===================================== ==========

In shift ``scan_en`` is held at 1 and both clocks run at 10 ns, with 4 ns of
external delay on ``scan_in`` and ``scan_out``. In functional mode
``scan_en`` and ``scan_in`` must be held low. ``scan_out`` then carries a
300 ps output budget so that every output is constrained, but nothing outside
needs to sample it.
The SRAMs are disabled while ``scan_en`` is high, so the chains do not test
them, and the block has no memory test of its own. The chain lengths are
those of r08, and each chain ends on a flip-flop next to its ``scan_out``
pin.

Supply
======

The block is fed from bumps above it, one 16 um pad for each rail every 50 um
in both directions. VDD pads are centred at (12.5 + 50 i, 12.5 + 50 j) um from
the block's lower-left corner, and VSS pads are offset by 25 um in x and y.
The IR analysis feeds the grid at points along the M9 straps under these pads
(``signoff/ilf_power.toml``). A different bump map needs those points written
again with ``make power-sources`` and the drop analysed again.

The block's limit of 3% static drop covers its own grid, from the M9 straps
under the pads down to the cells. The drop in the bumps, the package and any
chip wiring between them and the block adds to it and must fit the chip's
share of the budget.

The grid was sized for about 137 mW at full load, 196 mA for each rail at
0.7 V, of which the SRAMs take 37.2 mW by the specification's figures (see
Floorplan, IR budget). Sign-off's power analysis of the routed block in r08
gave 135.7 mW at the workload, 103.9 mW of it in the SRAMs, and a static drop
of 2.38% (16.6 mV) at the worst rail. The SRAM share rests on their
typical-only views and is an estimate, and so is the total.

Open items
==========

The fifth whole sign-off run (r08) ended in SIGNOFF PASS, and the project's
own checks pass except one. The SAO-only standard-cell power is 66.2% of the
full load against the specification's 50% (``signoff/pending``), so the block
is handed off as not signed off. The record of r08 gives the cause.
