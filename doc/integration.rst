===========
Integration
===========

``ilf`` is the in-loop offset stage of the decoder. It sits between the
deblocking filter and the adaptive loop filter and adds a bilateral, an SAO
and a CC-SAO offset to every deblocked 10-bit 4:2:0 sample. It is one flat
ASAP7 hard macro of 163.35 x 326.70 um with its sixteen SRAMs inside, ten
256x128 line-buffer SRAMs and six 256x32 offset SRAMs. The core runs on
``clk`` at 1.5 GHz and takes its configuration over a 100 MHz ring on
``ring_clk``. The three wide interfaces are on the west edge, the ring and
scan ports on the south edge, and the supply is fed from bumps above the
block. The final layout of r16 (release 1.0.1) has 93,772 placed cells, that
of release 1.1 (r18) 94,109 and that of release 1.2 (r23) 94,233.

The ports, streams, ring packets and registers are specified in Interface and
the function in the specification.

Release 1.1
===========

Release 1.1 changes one function of the block: the bilateral offset rounds
half away from zero, ``bif = sgn(p) * ((|p| + 16) >> 5)`` with ``p = sum *
strength``, where releases 1.0 and 1.0.1 computed ``(p + 16) >> 5``. The two
differ by one where ``p`` is negative and 16 more than a multiple of 32 (-16,
-48 and so on), so a decoder model for the chip must follow the release that
it is built with. The specification in this folder gives the rounding of
release 1.1 and how the earlier releases differ (see Juliett-ILF
specification, Bilateral offset).

Release 1.1 (commit 84d9745) was a functional ECO on the final layout of
release 1.0.1: outside the 48 replaced next-state cones every cell kept its
place, its abstract and pin order were those of 1.0.1 byte for byte, and its
layout, netlist, parasitics, timing models and constraints were new. The main
line builds the same function through the normal flow, from synthesis on, so
every view of the next release comes from a new layout, with the pins in the
frozen order.

Release 1.5
===========

Release 1.5 is one layout for both speed grades, built at 1.7 GHz and signed
off at 1.5 and 1.7 GHz, and the fast bin can take it. Its abstract has the
outline and every pin of release 1.0.1 byte for byte (``make
check-lef-pins``), and its RTL, function and port behaviour are those of
release 1.4. Only the clock tree is new: SLVT buffers and clock gates bring
the mean insertion delay of ``clk`` at SS from 381 to 265 ps, and at FF from
226 to 175 ps (see Clocking, Clock tree). The port budgets count from the
mean clock arrival, so a chip-level tree that balanced the macro against its
clock pin must take the new latency from the views. The views of all three
modes (``func``, ``func_fast`` and ``shift``), the netlist, parasitics and GDS
are new, and the chip must take all of them together.

Release 1.4
===========

Release 1.4 is one layout for both speed grades, built at 1.7 GHz and signed
off at 1.5 and 1.7 GHz. Its abstract has the outline and every pin of release
1.0.1 byte for byte (``make check-lef-pins``), and its function and port
behaviour are those of release 1.3 cycle for cycle. The clock gating behind
the stream inputs is new: no stream input reaches a clock-gate enable, and
the input port registers sit behind gates of their own (see Clocking, Stream
inputs). One port changes in how it is built, not in what it does.
``par_ready`` was a register and is now decoded by two levels of logic from
five registers placed beside its pin, so that ``par_valid`` reaches only its
own port register. It still never depends on the same cycle's ``par_valid``,
and its output budget (367 ps) is unchanged.

The netlist, parasitics, models, constraints and GDS are new, and the views
of all three modes (``func``, ``func_fast`` and ``shift``) are written again.
The chip must take all of them together.

Release 1.3
===========

Release 1.3 is one layout for both of the chip's speed grades. It has the
function of release 1.1, and its abstract has the outline and every pin of
release 1.0.1 byte for byte (``make check-lef-pins``), so the chip takes it
as a drop-in at either grade. The layout is built at 1.7 GHz and signed off
at 1.5 GHz. At 1.7 GHz it misses setup at SS on the gate enables behind
``out_ready`` and ``in_valid`` and on the parameter input registers (see
Clocking, Closing at 1.7 GHz), so the fast bin cannot take it yet. The port
budgets are the same in picoseconds at both grades.

The views gain a third mode, ``func_fast``, whose constraints and models are
written from ``constraints/ilf_func_fast.sdc``. Its models' arcs equal those
of ``func`` within the check's tolerance, since only the period differs, but
they are written and checked as a pair of their own. The netlist,
parasitics, models and constraints are new, and the chip must take all of
them together with the GDS.

Release 1.2
===========

Release 1.2 has the function of release 1.1 and a new layout with lower
power. Its abstract has the outline and every pin of release 1.0.1 byte for
byte (``make check-lef-pins``), and the pin order is that of the RTL freeze,
so the chip takes it as a drop-in. The port budgets and constraints are
unchanged. The netlist, parasitics, timing models and constraint views are
new, and the chip must take all of them together with the GDS.

Inside, each SRAM is clocked only in a cycle with an access, through a clock
gate of its own, and the configuration registers sit behind one more gate.
An SRAM that is not clocked holds its read data, where release 1.1 made it
unknown after a cycle without an access. No port shows the difference, since
every reader takes the read data only in the cycle after its own access, but
a chip-level memory test or a simulation that reads the macro's pins will
see it. The standard cells draw 29.69 mW at full load against 30.24 mW in
release 1.1 and 2.89 mW in idle against 3.79 mW, and the SRAMs' estimated
power falls from about 104 mW in every run to 62 mW at full load and 39 mW
in idle (see Power).


``make views`` writes the views from the final layout into
``build/ilf/views``, and ``make check-views`` opens each one as the chip's
flow would and fails if any of the checks in the last column fails. The block
is signed off in two modes, functional (``func``) and scan shift (``shift``),
and the functional mode at two speed grades (``func`` at 1.5 GHz and
``func_fast`` at 1.7 GHz). The constraints and timing models are written once
for each of the three. The ``func_fast`` views are as the ``func`` ones below.

.. list-table::
   :header-rows: 1
   :widths: 10 15 7 13 25 30

   * - view
     - file
     - mode
     - corner
     - content
     - checked on opening
   * - layout
     - ``ilf.gds``
     - all
     - none
     - final layout with the standard-cell layouts merged, SRAM cells empty
     - top cell ``ilf`` of the abstract's size, and no empty cell but the two
       SRAMs
   * - abstract
     - ``ilf.lef``
     - all
     - none
     - outline, signal pins, VDD and VSS on the M8 and M9 straps,
       obstructions on M1 to M7
     - every port on its edge in the frozen order with the netlist's
       direction, supply pins on M8 and M9 only and equal to the layout's
       straps, M1 to M7 closed except within 0.2 um of a pin, and no
       obstruction over a pin
   * - timing
     - ``ilf_func_ss.lib``
     - func
     - SS, 0.63 V, 100 C
     - timing model of the routed block with its extracted parasitics
     - corner, every port, both clocks as clock pins, setup and hold at the
       inputs, no arc at an input that the mode holds, clock-to-output at the
       outputs, arcs against the block's own timing in the same mode
   * - timing
     - ``ilf_func_ff.lib``
     - func
     - FF, 0.77 V, 0 C
     - as the SS model
     - as the SS model, and every clock-to-output below 90% of the SS one
   * - timing
     - ``ilf_shift_ss.lib``
     - shift
     - SS, 0.63 V, 100 C
     - as the functional models
     - as the functional models
   * - timing
     - ``ilf_shift_ff.lib``
     - shift
     - FF, 0.77 V, 0 C
     - as the functional models
     - as the functional models
   * - netlist
     - ``ilf.v``
     - all
     - none
     - routed netlist without fill, tap or decap cells
     - module ``ilf`` with exactly the ports of the pin order
   * - parasitics
     - ``ilf.spef``
     - all
     - one extraction, used at every corner
     - extracted parasitics of the routed netlist
     - design name and every port
   * - constraints
     - ``ilf_func.sdc``
     - func
     - SS, TT and FF
     - ``constraints/ilf_func.sdc`` as sign-off times it, written out as
       plain SDC
     - SDC commands only, no file of the sign-off installation or the flow,
       read with the netlist and the kit's SS and FF Liberty without error or
       unknown object, and ``check_setup`` clean but for the two resets
   * - constraints
     - ``ilf_shift.sdc``
     - shift
     - SS, TT and FF
     - ``constraints/ilf_shift.sdc`` in the same way
     - as ``ilf_func.sdc``
   * - pin order
     - ``ilf_pins.txt``
     - all
     - none
     - the pins as placed, in the format of ``constraints/pin_order.txt``
     - equal to ``constraints/pin_order.txt``

The GDS of r16 passes the sign-off DRC. The two SRAM cells,
``fakeram_256x128`` and ``fakeram7_256x32``, are empty in the GDS because the
kit has no layout for them. The chip's GDS merge must supply the memories'
layouts under these names.

Constraints
-----------

``ilf_func.sdc`` is the constraints file for the chip's functional timing,
and ``ilf_shift.sdc`` that for scan shift. Each is written by the timer from
the mode's source constraints on the final layout, with the extracted
parasitics read. The exceptions, case analysis, loads, derates and driving
cells are written out literally, ``set_driving_cell`` names no library, and
the first command sets the units to ps and fF. A file therefore reads with the
netlist and the kit's Liberty alone, at any corner.

The port budgets count from the mean clock arrival at the block's registers,
which the source constraints express as a reference register's clock pin.
Sign-off picks that register with one corner loaded, so its choice differs
between SS, TT and FF. The views are written with all three corners loaded,
and the reference register is the one whose arrival is nearest the mean at
every corner. One file thus serves every corner of its mode. Both modes name
the same two registers. The table compares the reference register's arrival
with that of sign-off's own choice at each corner, both taken from sign-off's
analysis of the r13 layout, which r14 rebuilt. On the layout of r16 the views
name ``g_lane[5].u_lane.u_ccsao.sources[28]`` for ``clk`` and
``u_ring_config.u_ring_node.answer_data[14]`` for ``ring_clk``; their offsets
from sign-off's choice were not measured again.

.. list-table::
   :header-rows: 1
   :widths: 14 40 15 15 15

   * - clock
     - reference register of the views
     - SS
     - TT
     - FF
   * - ``clk``
     - ``u_window.u_above.g_luma_group[5].g_luma[3].value[14]``
     - -1.35 ps
     - -1.04 ps
     - -0.95 ps
   * - ``ring_clk``
     - ``u_ring_config.u_ring_node.g_stage[3].data[3]``
     - +0.16 ps
     - +0.03 ps
     - +0.04 ps

A negative figure means that the views' reference sees the clock earlier
than sign-off's. The block's inputs then arrive earlier by that much, which
adds it to their setup slack and takes it from their hold slack, and the
outputs are required earlier by the same amount. The difference comes from
the flow's own extraction and timer and not from the choice of corners. A
file written with one corner loaded was up to 2.17 ps from sign-off (``clk``
at FF), so a file for each corner would not be closer.

The flow closes the layout in a mode of its own (``constraints/ilf_flow.sdc``),
in which ``scan_en`` is free and the scan ports have hold budgets only, so
that the shift paths get hold repair. Sign-off does not time that mode, and
its constraints and models are not handed off. ``make views`` removes an
``ilf.sdc``, ``ilf_ss.lib`` or ``ilf_ff.lib`` that an earlier build left in
the folder.

Timing models
-------------

Each timing model is written in a session of its own with only its corner's
libraries loaded, because with both corners loaded the fast model takes the
slow clock-to-output delays. A model is timed with its mode's view
constraints without the ``set_driving_cell`` commands, because a driving cell
on a clock port would enter every arc. ``rst_n`` and ``ring_rst_n`` have setup
checks only, since both enter synchronizers. The 23 unread bits of
``par_data`` (bits 0 to 2 below the QP band and the reserved bits 44 to 63)
have no arcs.

In the functional models ``scan_en`` and ``scan_in`` are held at 0 and have
no arcs. In the shift models ``scan_en`` is held at 1 and has no arc, and each
``scan_in`` has setup and hold against the clock of its chain. Every other
port has the same arcs in both modes.

The setup and hold checks of a model already hold the block's derates of 0.95
and 1.05, and no clock uncertainty. The clock-to-output arcs are nominal and
take the chip's derates. A chip that applies ``set_timing_derate
-cell_check`` to the model therefore derates its checks twice. The bounds on
the clock crossings inside the block are path exceptions and are not in the
models.

Scan shift at the chip
----------------------

The chip must time scan shift with the shift models, and not flat from the
netlist and parasitics. The kit's clock gate, ``ICGx1_ASAP7_75t_R``, has a
condition on ENA and SE on its clock arc, and the open timer passes no rising
clock edge through a gate whose SE is held at 1. In shift the block's clock
gates have SE at 1, so a flat analysis with the kit's Liberty leaves the
registers behind them unclocked (50,506 unconstrained endpoints at SS) and
reports no violation on them. The block's own shift paths were signed off
with that condition removed from the kit's view, and the shift models carry
their result to the block's pins. A chip that still times shift flat must
remove the condition in the same way.

Comparison with the block
-------------------------

For each mode and corner, the check times the following ports in the model
and in the flat block, the latter with its parasitics, its derates and the
mode's case analysis. It reads the kit's sequential Liberty with the clock
gates' condition removed, as sign-off does. The check fails on a difference
above 5 ps, which is left for table lookup, since the same timer reads both.

======= ==============================================================================
mode    ports
======= ==============================================================================
func    ``in_data[5]``, ``par_valid``, ``out_ready``, ``ring_in_data[3]``,
        ``out_data[9]``, ``in_ready``, ``ring_out_valid``, ``scan_out[7]``
shift   ``scan_in[0]``, ``scan_in[7]``, ``in_data[5]``, ``ring_in_data[3]``,
        ``scan_out[0]``, ``scan_out[7]``, ``out_data[9]``, ``ring_out_valid``
======= ==============================================================================

Setup and hold are compared at the inputs, the latest and earliest output at
the outputs, 16 figures for each mode and corner. On the layout of r16 the
largest differences were:

===== ======= ============= =========================================
mode  corner  largest       at
===== ======= ============= =========================================
func  SS      +0.82 ps      ``scan_out[7]``, latest output
func  FF      +0.47 ps      ``ring_out_valid``, latest output
shift SS      +0.82 ps      ``scan_out[7]``, latest output
shift FF      +0.57 ps      ``scan_out[0]``, latest output
===== ======= ============= =========================================

The other ports of the models, the TT corner, for which no model is written,
and the crossing bounds were not compared. Both view SDC files are read at SS
and FF only. The two resets have no input delay, so ``check_setup`` lists
them and the three synchronizer stages that they alone reach, as it does at
sign-off, and the open timer does not time the 666.67 ps bound from a reset
pin.

Ports
=====

Each port is timed against the clock of the register that it reaches or
leaves, with the external delay of the table. The time left inside the block
is the period less the external delay and the 20 ps setup uncertainty. Delays
are counted from the mean arrival of the block's own clock at its registers,
so the block's clock insertion delay does not count against them. The minimum
delay is 0 on every port.

Every stream port that reaches a single register has it placed beside its pin.
The registers that the inputs reach are clocked 8 to 21 ps ahead of the mean
at SS and within 7 ps of it at FF, and the output registers are not offset
and lie within 21 ps of it, all within sign-off's bound of 5% of the period
(r16). The input
paths still carry hold buffers at FF, which the clocking notes (Port
registers) explain, so a chip that adds its own clock skew at these ports
must time hold against the models.

.. list-table::
   :header-rows: 1
   :widths: 30 7 12 12 13 13

   * - ports
     - dir
     - clock
     - mode
     - external delay
     - inside
   * - ``in_valid``, ``in_data``
     - in
     - ``clk``
     - func
     - 267 ps
     - 379.67 ps
   * - ``in_ready``
     - out
     - ``clk``
     - func
     - 267 ps
     - 379.67 ps
   * - ``par_valid``, ``par_data``
     - in
     - ``clk``
     - func
     - 367 ps
     - 279.67 ps
   * - ``par_ready``
     - out
     - ``clk``
     - func
     - 367 ps
     - 279.67 ps
   * - ``out_valid``, ``out_data``
     - out
     - ``clk``
     - func
     - 300 ps
     - 346.67 ps
   * - ``out_ready``
     - in
     - ``clk``
     - func
     - 300 ps
     - 346.67 ps
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - ``ring_clk``
     - func, shift
     - 4,000 ps
     - 5,980 ps
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - ``ring_clk``
     - func, shift
     - 4,000 ps
     - 5,980 ps
   * - ``scan_in[0:6]``
     - in
     - ``clk``
     - shift
     - 4,000 ps
     - 5,980 ps
   * - ``scan_in[7]``
     - in
     - ``ring_clk``
     - shift
     - 4,000 ps
     - 5,980 ps
   * - ``scan_out[0:6]``
     - out
     - ``clk``
     - shift
     - 4,000 ps
     - 5,980 ps
   * - ``scan_out[7]``
     - out
     - ``ring_clk``
     - shift
     - 4,000 ps
     - 5,980 ps
   * - ``scan_out[0:6]``
     - out
     - ``clk``
     - func
     - 300 ps
     - 346.67 ps
   * - ``scan_out[7]``
     - out
     - ``ring_clk``
     - func
     - 300 ps
     - 9,680 ps
   * - ``rst_n``, ``ring_rst_n``
     - in
     - none
     - all
     - asynchronous
     - 666.67 ps to the synchronizers
   * - ``scan_en``
     - in
     - none
     - all
     - static, 0 in func, 1 in shift
     -
   * - ``clk``, ``ring_clk``
     - in
     - own
     - all
     - see Clocks
     -

The wide interfaces keep their functional delays in shift, where the 10 ns
clock leaves them ample time. In functional mode ``scan_in`` must be held low.
``scan_out`` shows the last flip-flop of its chain, which nothing outside
needs to sample, and it has the 300 ps budget only so that every output is
constrained. The block's timing assumes a ``BUFx2_ASAP7_75t_R`` driving each
input, 5 fF on each stream output and 10 fF on each ring and scan output.

``in_ready``, ``out_valid`` and ``out_data`` come straight from flip-flops,
``par_ready`` is decoded by two levels of logic from five registers beside its
pin, and every input of a wide interface lands in a register at the west edge.
The exception is ``out_ready``, which reaches the multiplexers of the output
registers and the FIFO's count and pointers without a register, because a
registered ready would repeat or drop a beat. The loop filter must drive it
within its 300 ps. No stream input reaches a clock-gate enable. In r16 the
worst setup
slack was +14.2 ps at SS and the worst hold slack +10.0 ps at FF and +27.8 ps
at SS.

Pins and outline
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 14 60

   * - edge
     - pins
     - layer
     - pitch
     - order
   * - west
     - 192
     - M4
     - 1.632 um
     - north to south: ``in_valid``, ``in_ready``, ``in_data[0:59]``,
       ``clk``, ``rst_n``, ``par_valid``, ``par_ready``, ``par_data[0:63]``,
       ``out_valid``, ``out_ready``, ``out_data[0:59]``
   * - south
     - 53
     - M5
     - 0.768 um
     - west to east: ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
       ``ring_in_data[0:15]``, ``ring_out_valid``, ``ring_out_data[0:15]``,
       ``scan_en``, ``scan_in[0:7]``, ``scan_out[0:7]``

The west pins form a group of 311.7 um centred on the core height. The south
pins start at the core's west edge and take 40.7 um. The north and east edges
have no signal pins. The exact order is ``constraints/pin_order.txt``, and the
pitch and layers follow from Floorplan, Pins.

RTL freeze
----------

The RTL is frozen at commit 818f330, and with it the pin order and the
outline. The outline follows from the area synthesized at that commit:
13,592 um2 of standard cells (79,827 cells), 16,140 um2 once the flip-flops
are scan ones, and 16,152 um2 of SRAM, at 63% utilization and 2:1. This gives
a core of 51,268 um2 and a die of 163.35 x 326.70 um. A later RTL change needs
a reason from a report, a review or a failing test. Two have been made, and
neither changed a pin or the outline:

- Commit 30186cf takes no word without the picture-start flag outside a
  picture (design review R12).
- Commit a6ab52b gates the window unit by group of entries and by the filters
  of each CTU, against the SAO-only power share that r08 missed (design
  review R13 to R21).

Streams
-------

A transfer takes place on a rising ``clk`` edge at which valid and ready are
both high. With input always valid and output always ready the block takes one
beat a cycle, except in the last group row of each CTU, where it takes one
every third cycle. The specification allows at most 4,300 cycles between the
first beats of two full CTUs and 10 cycles of latency, and the testbench
measured 4,227 and 10 in r16. Back-pressure on ``out_ready`` stops the input
through the output FIFO's credits, and no beat is lost or repeated.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 34 14 14 26

   * - clock
     - pin
     - func
     - shift
     - uncertainty
   * - ``clk``
     - west edge, between the ``in_`` and ``par_`` groups
     - 666.67 ps (1.5 GHz)
     - 10,000 ps
     - 20 ps setup, 8 ps hold
   * - ``ring_clk``
     - south edge, westmost pin
     - 10,000 ps (100 MHz)
     - 10,000 ps
     - 20 ps setup, 8 ps hold

The two clocks are asynchronous, and no phase relation is assumed. The only
paths between them are the four-phase handshake of a ring request and the
reset synchronizers, each bounded to 666.67 ps inside the block. Both clocks
must run while either reset is asserted. The block's clock tree starts at each
clock pin, and its insertion delay is in the Liberty views. In r16 the core
clock had 368 ps of latency at SS and 48 ps of skew, part of it the offset of
the input port registers.

Resets
======

Both resets are active low and asynchronous at the pins. Each passes a
three-stage synchronizer of flip-flops in the domain that it resets, so it
takes effect at the third rising edge that samples it low and ends at the third
that samples it high.

.. list-table::
   :header-rows: 1
   :widths: 13 18 35 34

   * - reset
     - synchronized to
     - resets
     - minimum length
   * - ``rst_n``
     - ``clk``
     - the streams, sequencer, lanes, output, configuration registers and
       commit state
     - 5 ``ring_clk`` cycles (50 ns), which is 75 ``clk`` cycles
   * - ``ring_rst_n``
     - ``ring_clk``, and ``clk`` for the core side of the crossing
     - the ring node and both sides of the configuration crossing
     - 5 ``ring_clk`` cycles (50 ns), which is 75 ``clk`` cycles

A core reset alone empties the input register, the parameter queue, the
lanes, the output register and FIFO, and the CTU and picture state. It clears
every configuration register, the commit and the table-written state, and
leaves the offset tables and the line buffer undefined. A picture in flight is
abandoned and its remaining output beats are lost. While the core is in reset,
``in_ready``, ``par_ready`` and ``out_valid`` are low, and the ring node answers
every request for the core as refused, so the ring is always answered.

A ring reset alone empties the ring node, its busy spacing included, and its
side of the crossing, and ``ring_out_valid`` is low while it lasts. The core
goes on filtering and returns its side of the crossing to idle. A write whose
request had reached the core is applied, any other is not, and its response is
lost in either case. A request that arrives during a ring reset, or at the
first three edges after it, is ignored and gets no response, so the controller
sends it again after its own time-out. Before it sends a commit again, it
reads the status register (see Interface, Ring).

Reset sequence
--------------

At power-up ``rst_n`` and ``ring_rst_n`` must be asserted together, because
the core's half of the configuration crossing is reset by the ring reset and
the rest of the core by the core reset. Each must be held low for at least its
minimum length with both clocks running.

After the resets end:

#. The ring node acts on flits from the fourth rising ``ring_clk`` edge that
   samples ``ring_rst_n`` high.
#. The core reset ends at the third rising ``clk`` edge that samples
   ``rst_n`` high. ``par_ready`` rises one cycle after the core reset ends,
   so the first parameter word is taken at the second edge after it at the
   earliest.
#. The configuration registers and all three offset tables must be written
   over the ring, and a commit written, before the first picture.
#. The first parameter word must carry the picture-start flag.

The parser and the deblocking stage must be reset with the core, from the same
``rst_n``, and restart at a picture start. The beats carry no framing, so a
core reset in mid-picture would otherwise frame the old CTU's remaining beats
as a new one. To avoid that, the core takes no word without the picture-start
flag outside a picture, and a stream that carries on past a core reset stops
instead.

Configuration ring
==================

The ring is a chain of nodes on ``ring_clk`` with 16-bit flits. A packet is
three flits on consecutive cycles: a header, an address and a data flit. The
header holds the type (01 write, 10 read, 11 response), the node number, the
status of a response and a tag that the response returns unchanged.

======================== ==============================================
item                     value
======================== ==============================================
node number              5
pass-through latency     8 ``ring_clk`` cycles for each flit
spacing between requests 10 ``ring_clk`` cycles between headers for node 5
======================== ==============================================

The node number is a constant of the ring node, and another number needs an
RTL change. A complete request for node 5 is replaced, in the same three
cycles, by its response, and everything else passes unchanged.

========== ===================================================================
status     when
========== ===================================================================
done       the core applied the write, or read the register
refused    a write while a picture is in flight, a commit before every offset
           table has been written since the core reset, or any request while
           the core is in reset
unmapped   no register at the address for this kind of access
busy       the header came less than 10 ``ring_clk`` cycles after the header
           of the previous request for node 5 that was not answered busy
========== ===================================================================

The ring has no ready signal, and the busy status is its flow control. A busy
request has no effect, and the controller must send it again. A table entry is
built from its low half and the high half written after it, through one
staging register shared by the three tables. A controller that sends table
writes closer than 10 cycles must therefore resend, in order, every table
write from the low half of the entry whose write was first answered busy.
Keeping 10 cycles between the headers of requests for node 5 avoids the
resends. Interface, Ring gives the controller's other rules: packet framing,
the order of the commit, and a commit whose response a ring reset lost.

Scan
====

Full scan uses eight chains, and no chain crosses a clock domain.

.. list-table::
   :header-rows: 1
   :widths: 10 14 36 22

   * - chain
     - clock
     - ports
     - length (r16)
   * - 0 to 6
     - ``clk``
     - ``scan_in[0:6]``, ``scan_out[0:6]``
     - 4,322 or 4,323
   * - 7
     - ``ring_clk``
     - ``scan_in[7]``, ``scan_out[7]``
     - 211

The chains hold all 30,467 flip-flops of r16. In shift ``scan_en`` is held at
1 and both clocks run at 10 ns (100 MHz), with 4 ns of external delay on
``scan_in`` and ``scan_out``. Each synchronizer stage takes the chain in shift,
so the raw resets reach no register. In functional mode ``scan_en`` and
``scan_in`` must be held low. Each chain ends on a flip-flop next to its
``scan_out`` pin. The SRAM enables are held off while ``scan_en`` is high, so
the chains do not test the memories.

Supply
======

VDD and VSS are pins on the block's M8 and M9 straps, and the chip connects on
either layer.

====== =========== ========== ========== ============================================
layer  direction   width      pitch      straps for each net
====== =========== ========== ========== ============================================
M9     vertical    1.6 um     10 um      16, over the core's full height
M8     horizontal  0.3 um     1.62 um    199, over the core's full width
====== =========== ========== ========== ============================================

On M9 a VDD and a VSS strap alternate every 5 um with 3.4 um between them, and
the first is centred 2.5 um inside the core edge, which lies 2.16 um inside
the die. The M9 straps are centred at x = 9.66 + 10 n um for VDD and
x = 4.66 + 10 n um for VSS, from the die's lower-left corner. On M8 a VDD and
a VSS strap alternate every 0.81 um, each over a rail of its own net, centred
from y = 2.70 um to y = 324.27 um. The abstract obstructs M1 to M7 only. M8 is
nearly full of straps, so chip wiring over the block can use M9 between its
straps.

Bump points and drop
--------------------

The drop analysis assumes bumps above the block, one 16 um pad for each rail
every 50 um in both directions. VDD pads are centred at
(12.5 + 50 i, 12.5 + 50 j) um from the die's lower-left corner, and VSS pads
are offset by 25 um in x and y. Each pad feeds the grid at points 4 um apart
along the M9 straps of its net that lie under it (``signoff/ilf_power.toml``).

====== ===== ============== ===================================================
net    pads  source points  straps under a pad
====== ===== ============== ===================================================
VDD    28    196            two, with four points on each, except one strap
                            under each of the seven pads on the east edge
VSS    18    144            two, with four points on each
====== ===== ============== ===================================================

A chip whose bumps differ must write these points again with ``make
power-sources`` and have the drop analysed again.

The block's limit is 3% (21 mV) of static drop on each rail, from the source
points down to the cells. In r23 the worst rail (VDD) dropped 1.39% (9.7 mV)
at the workload's power, at a clock buffer in the middle band, and VSS
1.36%. In r16 the worst rail dropped 2.19% and in r13 1.41%. The drop in the bumps, the package and any chip wiring
between them and the block adds to this and must fit the chip's own share of
the budget.

Power
=====

The power is sign-off's analysis of the routed layout with its extracted
parasitics, on the testbench's workload, idle and SAO-only runs, at the
typical corner. The figures are those of r23 (release 1.2).
The SRAM power rests on the SRAMs' typical-only views and the specification's
estimates of 3.0 mW for each line-buffer SRAM and 1.2 mW for each offset SRAM,
and it is an estimate, as is every total that contains it.

.. list-table::
   :header-rows: 1
   :widths: 16 20 22 18 24

   * - run
     - standard cells
     - SRAMs (estimate)
     - total (estimate)
     - standard cells, share of the workload
   * - workload
     - 29.693 mW
     - 62.118 mW
     - 91.811 mW
     - 100%
   * - idle
     - 2.892 mW
     - 39.262 mW
     - 42.154 mW
     - 9.74% (at most 15%)
   * - SAO-only
     - 13.031 mW
     - 39.322 mW
     - 52.353 mW
     - 43.89% (at most 50%)

The grid was sized for about 137 mW at full load, 196 mA for each rail at
0.7 V (see Floorplan, IR budget).

SRAM views and derates
======================

The kit provides the SRAMs with a typical timing view only. Both Liberty views
of the block, and the block's own sign-off at SS and FF, time the SRAMs from
that view, and a wider derate covers the missing corners.

====================== ====================================================
item                   value
====================== ====================================================
setup                  SS, 0.63 V, 100 C
hold                   SS and FF
cells and nets         0.95 early, 1.05 late
SRAM macros            0.90 early, 1.10 late
====================== ====================================================

The SRAM derate is twice the cell derate and is set on the two SRAM cells in
``constraints/ilf.sdc`` and in ``ilf_func.sdc`` and ``ilf_shift.sdc`` of the
views. A chip that times the block flat from its netlist and parasitics must
keep it. Every path through an
SRAM is an estimate until slow and fast views exist.

Not checked
===========

The last whole sign-off runs are r23 and r24 of release 1.2 (see Juliett-ILF,
Releases), and every project check passed in r23, the power shares
included. The following were not checked by the
block's flow or sign-off and are left to the chip:

- The SRAM layouts. The GDS holds empty SRAM cells, so DRC of the memories and
  of the block with them merged has not been run.
- Memory test. The chains do not reach the SRAMs, and the block has no memory
  test of its own.
- LVS with the flow's deck. Sign-off checks only that every pin and port of
  the extracted GDS lies on its own net.
- SRAM timing and power at any corner but typical, beyond the derate above.
- Scan shift timed flat with the kit's view of the clock gate, which leaves
  the gated registers untimed (see Hand-off views, Scan shift at the chip).
- The chip-level drop in the bumps, the package and the chip's wiring, and the
  drop for any bump map other than the one above.
- Crossings at the chip level. Sign-off checks the block's own crossings, but
  not that the chip drives each port from the clock domain of the table in
  Ports, nor how the chip generates and releases the two resets.
