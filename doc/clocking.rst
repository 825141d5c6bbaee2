========
Clocking
========

The block has two clocks. ``clk`` runs the whole core at 1.5 GHz, or at
1.7 GHz in the chip's fast bin, and
``ring_clk`` runs only the ring node and its side of the configuration
crossing at 100 MHz. The two are asynchronous. Each has its own reset, and the
only paths between the domains are the four-phase handshake of a ring request
and the reset synchronizers.

Clocks and modes
================

Constraints are written in ps, one file for each mode, and each mode sources
``constraints/ilf.sdc``.

========== ======================== =========== ============= ===========
mode       file                     ``clk``     ``ring_clk``  ``scan_en``
========== ======================== =========== ============= ===========
func       ``ilf_func.sdc``         666.67 ps   10,000 ps     0
func, fast ``ilf_func_fast.sdc``    588.24 ps   10,000 ps     0
shift      ``ilf_shift.sdc``        10,000 ps   10,000 ps     1
flow       ``ilf_flow.sdc``         588.24 ps   10,000 ps     free
========== ======================== =========== ============= ===========

One layout serves both speed grades. It is built at the fast grade's period
and signed off twice: by ``signoff/ilf.toml`` with the 1.5 GHz limits and by
``signoff/ilf_fast.toml`` with the 1.7 GHz ones. The two configurations share
``signoff/ilf_common.toml`` and differ in the functional SDC, the clock limit
and the SRAM power for the drop analysis (3.0 and 1.2 mW at 1.5 GHz, 3.4 and
1.36 mW at 1.7 GHz). Shift is the same at both grades.

The flow mode is used by synthesis and layout only. It leaves ``scan_en`` and
``scan_in`` free, so the scan paths are timed against the core clock and their
hold is repaired together with the functional paths. The chain ends
(``scan_in`` and ``scan_out``) carry the shift mode's minimum delay of 0 and
no maximum, so repair pads their hold as shift needs it and leaves their setup
to shift. Before this r03 failed hold in shift at ``scan_in`` by up to 46 ps.
Sign-off times func and shift.

Both clocks carry 20 ps of setup and 8 ps of hold uncertainty in all modes.

Corners and derates
===================

====================== ====================================================
item                   value
====================== ====================================================
setup                  SS, 0.63 V, 100 C
hold                   SS and FF
cells and nets         0.95 early, 1.05 late
SRAM macros            0.90 early, 1.10 late
====================== ====================================================

The SRAMs have only a typical timing view and take twice the cell derate.
Every path through an SRAM is an estimate until a slow and a fast view exist.
Synthesis and placement time the SS corner only. Hold at SS and FF is timed
and repaired from the clock tree onwards.

========================= ============= ============
figure                    r03           r05
========================= ============= ============
setup WNS, func, SS       -6.3 ps       -1.9 ps
hold WNS, SS and FF       -45.7 ps      +3.9 ps
========================= ============= ============

The r03 hold miss was at ``scan_in`` in shift and the r05 setup miss at the
parameter register's clock gate. Both are described below with their fixes.

Port budgets
============

The external delays are the specification's. The time left inside the block
is the period less the external delay and the 20 ps setup uncertainty, before
the setup time or clock-to-output of the port register and the 5% derate.

======================================= ===== ====== ============= =========== ===========
ports                                   dir   mode   delay (max)   inside      inside
                                                                   1.5 GHz     1.7 GHz
======================================= ===== ====== ============= =========== ===========
``in_valid``, ``in_data``               in    func   267 ps        379.67 ps   301.24 ps
``in_ready``                            out   func   267 ps        379.67 ps   301.24 ps
``par_valid``, ``par_data``             in    func   367 ps        279.67 ps   201.24 ps
``par_ready``                           out   func   367 ps        279.67 ps   201.24 ps
``out_valid``, ``out_data``             out   func   300 ps        346.67 ps   268.24 ps
``out_ready``                           in    func   300 ps        346.67 ps   268.24 ps
``ring_in_valid``, ``ring_in_data``     in    both   4,000 ps      5,980 ps    5,980 ps
``ring_out_valid``, ``ring_out_data``   out   both   4,000 ps      5,980 ps    5,980 ps
``scan_in``                             in    shift  4,000 ps      5,980 ps    5,980 ps
``scan_out``                            out   shift  4,000 ps      5,980 ps    5,980 ps
``scan_out[0:6]``                       out   func   300 ps        346.67 ps   268.24 ps
``scan_out[7]``                         out   func   300 ps        9,680 ps    9,680 ps
======================================= ===== ====== ============= =========== ===========

The budgets stay in picoseconds at the fast grade, because the neighbours'
paths to and from these ports are register and wire delays that do not shrink
with the clock. Every stream port therefore loses the whole 78.43 ps of the
shorter period, and the parameter stream keeps 201 ps inside.

The minimum delay is 0 on every port, so hold at a port register is checked
against the clock alone. The wide interfaces keep their functional delays in
shift, where the 10 ns clock leaves them ample time. Inputs are driven by a
``BUFx2_ASAP7_75t_R``. The stream outputs carry 5 fF, and the ring and scan
outputs 10 fF.

Every input of a wide interface lands in a register. ``in_ready``,
``out_valid`` and ``out_data`` come straight from flip-flops, and
``par_ready`` is decoded by two levels of logic from five registers beside
its pin. Each port that reaches exactly one register has it placed beside its
pin at the west edge (see Port registers below). The exception is
``out_ready``, which reaches the multiplexers of the output registers and the
FIFO's count and pointers directly, because a registered ready would repeat
or drop a beat (design review R2). It has 346.67 ps to reach those
flip-flops. A registered copy of it returns the FIFO credits to the
sequencer. No stream input reaches a clock-gate enable (see Stream inputs).

In functional mode ``scan_out`` shows the last flip-flop of a chain, which
nothing outside samples. It still takes the loop filter's 300 ps, counted from
its own chain's clock, so that every output is constrained. A false path on it
matched no path and left the outputs unconstrained in r03, and a zero budget
failed sign-off's SDC check in r05.

The delays are taken from the register whose clock arrival is closest to the
mean arrival of its clock, through the sign-off command's SDC procedures that
``constraints/ilf.sdc`` sources. The insertion delay of the clock tree
therefore does not count against a budget. Before the tree is built the
clocks are ideal and the reference is the clock port. The constraints are read again after the
tree is built so that the reference follows it.

Port registers
==============

A port register is a register at the far end of a stream port's path. There
are 249 (63 behind the ``in_`` ports, 47 behind the ``par_`` ports and 139
behind the ``out_`` ports). After the first global placement the placement
stage puts 168 of them one micron inside the core beside their pins: each
register that is the only one its port reaches, and the five registers that
``par_ready`` is decoded from, in a row. They are held there until global
placement is done. The wide buses then reach their registers over a few
microns instead of 70 to 150 um, and their paths no longer move with the
placement.

Sign-off counts the input and output budgets from a reference register whose
clock arrival is nearest the mean, and holds every port register within 5% of
the period (33.3 ps) of the mean at every corner. For an input with a minimum
delay of 0, hold at the port register is met at FF when::

    d_min >= (L_reg,late - L_ref,early) + u_hold + t_hold

where the clock terms are the late arrival at the port register and the early
arrival at the reference register. A referenced input delay gets no
reconvergence credit, so with both registers at the mean their early and late
arrivals lie apart by the derates on the whole latency and the spread of the
input slews: 25.4 ps at FF on 175 ps of latency in release 1.5, against
32.3 ps on 226 ps in release 1.4. With the 8 ps hold uncertainty and about
2 ps of hold time, a register at the mean needs about 36 ps of minimum delay
(43 ps in release 1.4), and the input buffer and a short wire give 11 to 20
ps. An input register
needs no padding only when it is clocked 25 to 30 ps ahead of the mean at FF.
The tree builds an offset at FF of only 0.4 to 0.75 times the one at SS
(r15), so such a register would lie 35 to 70 ps ahead at SS, past sign-off's
bound. Hold padding on the input ports therefore cannot be removed within
the bound.

The tree is asked for the registers that the inputs reach 5 ps ahead of the
mean (25 ps in release 1.3 and 16 ps up to release 1.2), except those behind
``out_ready``, which are the output registers and their FIFO. The offset that it builds differs between the
corners: in r25 the parameter registers lay about 50 ps ahead at SS and within
7 ps of the mean at FF. The input port registers take the SLVT flop, and the
hold buffers on the input ports' paths the SLVT cell one size up. The output registers are not offset, because an early launch needs
padding on their short paths to the pins at FF (129 hold buffers on
``out_data`` in the first trial of r15). ``make port-timing`` reports each
stream's registers against the mean at SS, TT and FF, their distance to the
pins, the hold buffers on their paths and the worst slack at their ports.
Sign-off checks the port skew on every run.

Stream inputs
=============

No stream input reaches a clock-gate enable. A gate is clocked 100 to 190 ps
ahead of the mean, so an enable that starts at a port budget counted from the
mean loses that much of the period (release 1.3 missed the fast grade on
these paths, r26). Each gate therefore opens on registered state, and the
stream inputs reach only multiplexers and the registers in the table.

======================= ========================================= =====================================
input                   registers it reaches                      gate that holds the value
======================= ========================================= =====================================
``in_data``             ``in_data_q``, in each cycle in which     ``beat_held``, opened by
                        ``in_ready`` is high                      ``beat_valid``
``in_valid``            ``in_ready``, ``beat_valid``              none
``par_data``            ``par_data_q``, in each cycle in which    ``param_held``, opened by
                        ``par_ready`` is high                     ``param_accepted`` (a word
                                                                  taken at the last edge)
``par_valid``           ``par_valid_q``, its own port register,   none
                        in each cycle in which ``par_ready`` is
                        high
``out_ready``           ``out_data``, ``out_valid``, FIFO count   output register gate, opened while a
                        and pointers, ``output_taken``, picture   beat is shown or offered
                        state in the sequencer
======================= ========================================= =====================================

The sequencer's position, credit count, gap and read selects are registered
one cycle late, in the cycle in which the accepted beat sits in the input
register (``beat_valid``). The values that the old registers held are rebuilt
from them and ``beat_valid`` without a register, so ``in_ready``, the read
selects and the tags behave exactly as before. The window's read registers
load in every cycle in which ``in_ready`` is high. A cycle without a beat
loads the rows of the same next position, which the beat then loads again.
The window shifts them in only in the cycle after a beat. The empty shifts
after column 63 of the last group row can see a later load, but the samples
that they take lie right of the CTU and are masked. The output FIFO writes every lane beat at its write
pointer, and only the pointer says whether the entry counts, so a beat that
passes straight to ``out_data`` leaves an unused copy. ``make check-port-gates``
traces every stream input through the synthesized and the final netlist and
fails on any clock-gate enable that it reaches.

Closing at 1.7 GHz
==================

Release 1.3's layout missed the fast grade by 21.4 ps at SS (r26), on the
gate enables behind ``out_ready`` and ``in_valid`` and on the parameter input
registers. Release 1.4 removes the first two classes in the RTL (Stream
inputs) and closes the third with the port registers' clocking and cells
(r27).

=================================== ============ ==================================================
class                               worst, 1.3   lever in release 1.4
=================================== ============ ==================================================
``out_ready`` into the FIFO entry   -17.0 ps     entries written on every lane beat, output register
and output register gates                        gate opened on registered state
``in_valid`` into the beat, tag,    -10.1 ps     gates opened by ``in_ready`` and ``beat_valid``,
window read and sequencer gates                  sequencer state registered a cycle late
``par_data`` and ``par_valid``      -16.5 ps     port registers behind a gate of their own and
into the parameter registers                     without a load multiplexer, SLVT flops and SLVT
                                                 hold buffers, ``par_valid`` into one register
=================================== ============ ==================================================

The parameter stream binds once the gates are gone. Its budget leaves 201 ps
inside the block, and at FF its paths need about 48 ps of minimum delay (the
5% derates on both ends of about 210 ps of latency, 8 ps of hold uncertainty
and the 10 ps goal). The hold buffers that give that delay cost twice as much
at SS with the RVT cell, and 1.7 times with the SLVT cell one size up, which
has about the same delay at FF. A port register on the free clock lies about
20 ps ahead of the mean at SS and only 4 ps at FF, because its branch has
LVT buffers where the mean registers' branches have RVT gates. Behind a gate
of its own it is ahead by about half as much at FF as at SS. The offset that
the tree is asked for, 25 ps in release 1.3, therefore costs setup at SS at
about five times the hold that it saves at FF, and is now 5 ps.

Copies of the gates, skew on purpose and a Vt for every gate (release 1.3's
trials in r25) are not taken.

Release 1.5 closes the parameter paths with the shorter tree (Clock tree). The
window that the clock leaves them follows from the early and late arrivals of
a parameter register and of the reference register, which sit within 5 ps of
the mean at every corner.

================================================ =========== ===========
figure, parameter port registers                 release 1.4 release 1.5
================================================ =========== ===========
mean arrival of ``clk`` at SS and FF             381.3,      264.8,
                                                 226.0 ps    175.4 ps
late less early arrival at SS (setup window      57.3 ps     40.8 ps
lost)
late less early arrival at FF                    32.3 ps     25.4 ps
minimum delay for the +10 ps hold goal at FF     52 ps       45 ps
setup slack at SS, 1.7 GHz, by sign-off          -15.8 ps    +12.1 ps
hold slack at FF, by sign-off                    +15.0 ps    +15.3 ps
================================================ =========== ===========

The shorter latency gives back 16.5 ps of the setup window at SS directly,
and the 7 ps of minimum delay that hold no longer needs at FF cost about
twice as much at SS. Together that is about 30 ps, which takes the fast
grade's worst path from -15.8 to +12.1 ps (r29). The port register offset,
the SLVT port flops and hold buffers and the ECO's port steps are unchanged.

Lane pipeline
=============

Each lane takes one window a cycle in three register stages, and the output
stage merges the six lanes. The window unit holds the centre sample once for
each filter (twice for the bilateral filter, one copy for each half of the
diamond), so that no copy drives the whole lane. The CC-SAO class sources and
the filter enables are decoded once a CTU into the lane context.

========= ============================ ======================== ============================== ==========================
stage     bilateral                    SAO                      CC-SAO                         sample
========= ============================ ======================== ============================== ==========================
1         differences and term         edge or band category    class from the band bits and   centre copied
          lookup, both signs at once                            the edge class, read request
2         sum of the twelve terms      offset selected          table read at the class        SAO offset added
3         strength and rounding                                 the CTU's set from the read    CC-SAO offset added
                                                                data
output                                                                                         bilateral offset added,
                                                                                               clip, output register
========= ============================ ======================== ============================== ==========================

The table read arrives late in the third stage, so only the low byte of the
CC-SAO add waits for it and the high bits are chosen from three sums formed
early. With these stages the synthesis estimate went from a miss of 93 ps to
a margin of 2 ps (commit 62df54e), and r05 had no setup miss inside the lanes
or the merge.

Timing exceptions
=================

There is no exception inside one clock. Every exception is listed here with
its reason.

========================================= ======= ==========================================
exception                                 modes   reason
========================================= ======= ==========================================
``set_case_analysis 0`` on ``scan_en``    func    the scan multiplexers select the data
                                                  inputs
``set_case_analysis 1`` on ``scan_en``    shift   every flip-flop takes its scan input
``set_case_analysis 0`` on ``scan_in``    func    with ``scan_en`` low no register reads
                                                  ``scan_in``, and it is held low
max delay of one period from ``rst_n``    all     each reset is asynchronous and enters a
and ``ring_rst_n``, no hold check                 three-stage synchronizer
max delay of one period from              all     each crossing path ends in a two-stage
``ring_clk`` to ``clk`` and back, no              synchronizer or carries data held by the
hold check                                        four-phase handshake
========================================= ======= ==========================================

The period is 666.67 ps or 588.24 ps by grade. The bounds ignore clock
latency and stay at 666.67 ps in shift, where the core clock is 10 ns. One core period is enough for the held request and answer.
The core loads the held address and data at least two ``clk`` periods after
the request reaches its synchronizer, and the ring node loads the answer at
least two ``ring_clk`` periods after the acknowledge reaches its own.

Sign-off's crossing check reads the same schemes from ``signoff/ilf_common.toml``.

============================================== =============== =====================================
signals                                        scheme          reason
============================================== =============== =====================================
``rst_n``, ``ring_rst_n``                      reset, func     three-stage synchronizer in each
                                                               clock domain
``u_ring_node.request``                        synchronizer    ``u_config.u_request_sync``
``u_config.acknowledge``                       synchronizer    ``u_ring_node.u_acknowledge_sync``
request address, data and direction            qualified       held while ``request`` is high
answer status and read data                    qualified       held while ``acknowledge`` is high
============================================== =============== =====================================

Resets
======

Both resets are active low and asynchronous at the pins. Each passes a
three-stage synchronizer of flip-flops in the domain that uses it and then
acts synchronously, because ASAP7 has no scan flip-flop with an asynchronous
reset.

====================== ====================== ============ ====================================
synchronizer           input                  clock        resets
====================== ====================== ============ ====================================
``u_core_reset``       ``rst_n``              ``clk``      the core (streams, sequencer,
                                                           lanes, output, configuration
                                                           registers and commit state)
``u_ring_reset``       ``ring_rst_n``         ``ring_clk`` the ring node and the ring side of
                                                           the crossing
``u_ring_reset_core``  ``ring_rst_n``         ``clk``      the core side of the crossing
====================== ====================== ============ ====================================

The core side of the handshake is reset by the ring reset, not by the core
reset. It keeps running through a core reset and answers each request as
refused from the core's reset state, so the ring is always answered. The ring
domain has no copy of the core reset because it does not need one.

``in_ready`` and ``out_valid`` are flip-flops, and ``par_ready`` is gated by
one (``ready_allowed``), that take the second stage of ``u_core_reset``, which
is the value its last stage takes at the next edge. They therefore fall at
the edge at which the core reset takes effect without waiting behind the
reset's own buffer tree.
``ring_out_valid`` falls at the edge at which the ring reset takes effect, so
no port accepts or offers a transfer while the logic behind it is in reset.

A reset takes effect at the third rising edge that samples it low and ends at
the third that samples it high. The minimum lengths are the specification's.
Both clocks must run while either reset is low.

Ring and core crossing
======================

A ring write or read for this node crosses as one four-phase request and
acknowledge. The steps below count from the ``ring_clk`` edge E0 at which the
node takes the data flit of a request.

#. At E0 the node raises ``request`` and loads the address, data and
   direction into ring-domain registers, which hold them while ``request`` is
   high.
#. ``u_config.u_request_sync`` passes ``request`` to the core in two ``clk``
   stages. In the first cycle that it is seen, the core loads the held request
   into its own registers.
#. In the next cycle the core decides from its own state. During a core
   reset all requests are refused. Otherwise an address with no register of
   that kind is answered unmapped, and a write is refused while a picture is
   in flight or starts in that cycle, or when it commits before all three
   offset tables have been written. Any other write is applied in that cycle, and a
   read returns the register. At the next edge the status and read data are
   loaded into the answer register and ``acknowledge`` rises. Both are held
   while ``acknowledge`` is high.
#. ``u_ring_node.u_acknowledge_sync`` passes ``acknowledge`` to the ring
   domain in two ``ring_clk`` stages. The node then loads the answer and drops
   ``request``.
#. The core sees ``request`` low and drops ``acknowledge``, and the node sees
   it low two ``ring_clk`` edges later.

The response header is written into the node's last stage at E5, as it
leaves, so the answer must be loaded by E4 and ``acknowledge`` must reach the
first stage of its synchronizer by E2. The core raises ``acknowledge`` about
four ``clk`` cycles after ``request`` arrives, which is under 3.4 ns. The
answer is therefore loaded at E3 with one ring cycle to spare. The handshake returns to
idle by about E5, inside the 10-cycle spacing below which a second request for
this node is answered busy.

Clock gating
============

Every clock gate is an ``ICGx1_ASAP7_75t_R`` behind the ``ilf_clock_gate``
wrapper, with ``SE`` on ``scan_en``, and all gated clocks run in shift.
Synthesis infers more gates of the same cell on register enables of four bits
or more. These come with ``SE`` tied low, and the scan swap after the
floorplan connects them to ``scan_en``. The clock tree stage gives every gate
the SLVT ``ICGx2`` (Clock tree).

======================================= ============= ==================================
gate                                    count         enable
======================================= ============= ==================================
lane                                    1 a lane      a window in any of the lane's
                                                      three stages
bilateral, SAO and CC-SAO filter, below 3 a lane      the filter is active for the CTU
the lane gate
lane context                            1 a lane      CTU change-over or reset
window registers, SAO centre            1 a lane      window load
window neighbour sets                   5 a lane      window load, and a filter of the CTU
                                                      reads the set (below)
window CC-SAO centre                    1 a lane      window load, and CC-SAO is active
held columns, outer samples             2             a shift, and the plane filters
                                                      bilaterally or the beat lies in the
                                                      last two group rows
read registers                          1             ``in_ready`` (an offer can be taken)
read registers, outer samples           2             as the held columns' outer samples,
                                                      while ``in_ready`` is high
groups of entries                       1 a group     write of any entry of the group
row storage, rows above and column      1 an entry    write of that entry, below the
buffer entries                                        group's gate
held beat                               1             a beat in the input register
                                                      (``beat_valid``)
held parameter word                     1             the queue was free a cycle before
line-buffer requests and read data      1 a register  its load
SRAM macros                             1 an SRAM     an access
output FIFO entries                     1 an entry    a lane beat at the write pointer
output register                         1             a beat is shown or offered
configuration registers, all            1             an applied ring write, or reset
configuration registers                 1 a register  write or reset, below the gate
                                                      of all
crossing, both sides                    1 a register  a new request, an answer
ring node stages                        1 a stage     a flit in the stage
======================================= ============= ==================================

The entries of the row storage, the rows above and the column buffer sit in
groups of eight, each group under a gate of its own that runs only while one of
its entries is written. The row storage and the column buffer also give each
group its own copy of the write data, held at zero while the group is not
written, so the data pins of the other groups stay still.

The twelve neighbours of a lane window load in five sets: the four pairs that
SAO and CC-SAO read for an edge class or direction ((0,-1) and (0,1), (-1,0)
and (1,0), (-1,-1) and (1,1), (-1,1) and (1,-1)), and the four outer taps that
only the bilateral filter reads. A pair loads when the lane filters
bilaterally, or its SAO is of edge type with that class, or its CC-SAO is
active with that direction. The outer taps load with the bilateral filter
alone. The sets are decided with the lane's context, once a CTU, and a set
that does not load has its inputs held at zero. A filter reads a neighbour
only through its one-hot class or direction, so the stale contents of a set
that did not load are never used. The held columns and read registers of the
samples that only the outer taps read (the top half of luma group row r-1, the
bottom half of r+1, the outer columns, chroma row r-2 and column C-2) stop in
the same way for each plane, except in the last two group rows of a CTU,
whose lower windows read some of them for SAO.

A filter is disabled for a CTU when its enable in the parameter word is clear.
A bilateral filter of strength 0 and an SAO filter of type off count as
disabled too. The clock of a disabled filter is stopped, its registers hold,
its logic does not toggle, and its offset enters the sum as zero. The
flip-flops left ungated are the input port registers (``in_data_q``,
``par_data_q``), the handshakes, synchronizers, FIFO pointers and counters, the window's fill state, the stage valids, the CC-SAO read flags,
the line-buffer readers' control and the sequencer state.

An SRAM's clock runs only in a cycle with an access (and in shift, through
``SE``). A macro that is not clocked holds its read data, where a clocked macro
without a chip enable makes it unknown. No output depends on that difference,
because every reader takes the read data only in the cycle after its own
access.

The gated share is 99.58% (30,340 of 30,467 flip-flops) on the synthesized and
the final netlist of commit ae4cb52, which r13 built, and of release 1.2
(r23), whose new gates stop SRAMs and gates rather than flip-flops. The 127 ungated
flip-flops are the reset synchronizers, the picture-end delay line, the stage
valids, the ring node's marks and flit valids and the other control above.

Scan
====

Full scan uses eight chains, and no chain crosses a clock domain.

======== ============ ========================= ===============================
chain    clock        ports                     flip-flops
======== ============ ========================= ===============================
0 to 6   ``clk``      ``scan_in[0:6]``,         the core, in seven strips of
                      ``scan_out[0:6]``         nearly equal length
7        ``ring_clk`` ``scan_in[7]``,           the ring node and the ring-side
                      ``scan_out[7]``           synchronizers
======== ============ ========================= ===============================

Synthesis uses only flip-flops that have a scan twin in ASAP7, and the
floorplan stage swaps each for its twin. The chains are stitched after the
first global placement by location, in strips from west to east. The stages of
each synchronizer are kept together in their order, so a chain never ends on a
first stage. The chain order is written to ``build/ilf/scan_chains.txt`` for
the shift simulation.

In shift both clocks run at 10 ns and ``scan_en`` is held at 1. The SRAM
enables are held low while ``scan_en`` is high, and shifting does not read or
write a memory. In shift each synchronizer stage takes the chain, and the raw
resets reach no register.

Clock tree
==========

``clk`` enters at the west edge, 218 um from the south side of the core, where
the frozen pin order puts it. The tree is balanced, so every register is
clocked at about the arrival of the slowest branch, and the latency budget is
that of the slowest branch. The sink groups lie where placement puts them.

======================================= ========= ===== ===================================== ============
group                                   registers gates place (core coordinates, um)           from the pin
======================================= ========= ===== ===================================== ============
window stores, columns and rows         26,644    429   west half, x 2 to 126, centre (41,    30 to 250 um
                                                        169), 24 group gates of 640 or 960
                                                        registers over 95 to 151 um
lanes                                   1,405     36    middle band, x 73 to 142              110 to 220 um
output stage                            750       12    centre (95, 96), toward the ``out_``  about 215 um
                                                        pins
configuration patch                     773       55    x 105 to 132, y 88 to 141             about 220 um
line-buffer control and SRAM gates      554       32    both banks, SRAM pins at the macros   up to 277 um
sequencer, input and resets             448       6     west strip beside the pins            10 to 70 um
======================================= ========= ===== ===================================== ============

The window groups are the deepest branches: a group gate, two levels of
buffers to its eight or twelve entry gates, the entry gate, a buffer and one
or two levels of leaves, about 135 to 165 ps at SS below the group gate. The
farthest gate is the south-east SRAM's, 277 um from the pin, and a
``BUFx12f`` or ``BUFx16f`` stage on M6 and M7 carries the clock 60 to 90 um
to two to four loads in 25 to 35 ps at SS. The budget below gives each level
its late delay at SS with the 5% derate, as the routed design of run r29
gives it on the deepest path.

===================================== ================= ============ ============
level                                 cell (SLVT)       delay, ps    arrival, ps
===================================== ================= ============ ============
pin and wire to the root                                7            7
root, beside the pin                  ``BUFx24``        23           30
trunk over the core, three levels     ``BUFx12f``,      3 x 27       111
                                      ``BUFx16f``
driver of a gate cluster              ``BUFx12f``       25           136
group gate                            ``ICGx2``         15           151
buffers to the entry gates, two       ``BUFx12f``       2 x 17       185
entry gate                            ``ICGx2``         16           201
buffer below the gate                 ``BUFx24``        24           225
leaves, one or two levels             ``BUFx12f``       22 to 43     247 to 268
===================================== ================= ============ ============

With the skew bound of 40 ps the registers lie within about 25 ps of each
other, so the budget gives a mean arrival of about 260 ps at SS. The routed
design has 264.8 ps (``make clock-tree``, r29), against 381.3 ps in release
1.4. The three levels of trunk are what a tree from the sinks' centre needs to
reach the corners of a 159 x 322 um core. The window's group gates lie within
50 um of the pin, though, and their branches reach them only after the
trunk's five levels, four of them padding. A trunk that gave these gates two
levels would take their branches to about 215 ps and leave the lanes and the
far SRAM gates as the slowest branches, at about 240 ps, for a mean of about
235 ps. The tree builder did not build such a trunk in two trials (r29): it
buffers a trunk placed ahead of it again and balances below it, which gave
316 ps, and on a list of tap and gate nets it builds each net's tree alone,
without balancing the gated branches against each other. The mean of 235 ps
is therefore not reached.

The tree is built from the SLVT ``BUFx12f`` and ``BUFx16f`` with a
``BUFx24`` at the root, clusters of at most 30 sinks within 50 um, and a skew
bound of 40 ps. Synthesis gives every clock gate the RVT ``ICGx1``, and the
clock tree stage swaps all 664 for the SLVT ``ICGx2`` before the tree is
built. Against release 1.4's LVT tree with RVT gates and a bound of 25 ps, the
SLVT buffers took 33 ps off the mean arrival at the tree stage, the SLVT gates
37 ps and the larger gate 20 ps, and the wider bound 32 ps, because the tree
then pads fewer branches (r29). Bounds of 33 and 50 ps gave the same tree as
40 ps.

Each SRAM clock pin is driven from its own clock gate through a
``BUFx6f_ASAP7_75t_L`` placed beside the macro on its pin side. The buffer is
put in before the tree is built and kept as it is, so the tree builder
balances the gate, the buffer and the macro pin like any gated branch. Without
the buffer the tree builder leaves a net with one macro pin unbuffered, and
the gate alone drove the 25 fF pin with an edge of over 200 ps. The clock pins
of the north bank lie at the top of the macros, at the die edge and between
macros, where no row is left. Their buffers are legalized into the west strip
or below the bank, 35 to 95 um away, so the last net to the pin is long. On
the routed design these four pins have the slowest edges, up to 73 ps at SS,
against 22 to 24 ps at the other twelve (r29 gives all sixteen at each grade).
The tree builder's warning of 210 ps on these nets comes from its estimate at
the tree stage, not from the routed wire. Clock wires are estimated on M5,
because the kit's default clock wire resistance is far above that of the
layers the clock uses.

Sign-off holds the registers' clock pins to 60 ps at TT, and the SRAM clock
pins are held to their view's limit of 227 ps. Luma SRAMs 3 and 4 have 60.5
and 68.4 ps at TT (design review R37). Until r07 the SRAM pins were hung on
the nearest register leaf, and each run had a few flip-flops over the 60 ps
on a leaf with SRAM pins (68.8 ps in r03). The SRAM buffers above replaced
that. Setup and hold are then repaired with a margin of 10 ps each.

=============================== ============ ============
figure                          release 1.4  release 1.5
=============================== ============ ============
mean arrival at SS, tree stage  396.1 ps     273.8 ps
mean arrival at SS, routed      381.3 ps     264.8 ps
mean arrival at FF, routed      226.0 ps     175.4 ps
path depth                      9 to 12      8 to 12
clock buffers                   2,779        2,467
ungated trunk                   162 buffers, 84 buffers,
                                5.55 mm      5.03 mm
clock wire                      99.7 mm      98.4 mm
=============================== ============ ============

``ring_clk`` reaches its 211 registers and 11 gates in the ring node through
six or seven cells, at 185 to 190 ps at SS (244 to 253 ps in release 1.4).
Its pin lies at the south-west corner and the ring node on the south edge, and
its only paths to the core are the synchronized handshake and the reset
synchronizers, so its latency is free.

Power recovery
==============

Release 1.2 keeps the function, pins, outline and port budgets of release 1.1
and lowers the standard-cell power. The reference is the 1.1 function built
by the 1.1 flow (run r20). Its three sign-off power runs on the routed layout
give the power below, split by ``make power-breakdown``.

===================== ======== ===== ========
kind, mW              workload idle  SAO-only
===================== ======== ===== ========
clock tree buffers    8.020    3.165 5.846
clock gates           0.466    0.126 0.307
flip-flop clock pins  4.950    0.237 2.294
flip-flop data        3.731    0.027 1.860
logic                 12.685   0.000 3.143
hold buffers          0.243    0.000 0.182
leakage               0.155    0.216 0.203
total                 30.250   3.771 13.833
===================== ======== ===== ========

In idle every clock gate but the parameter queue's is closed, and 3.08 mW of
the 3.17 mW of clock buffers is the ungated trunk (``make clock-tree``): 182
buffers and 5.0 mm of wire that carry the clock to 230 gates, 127 flip-flops
and 16 SRAM clock pins at the 350 ps latency of the gated registers. Shared
out by the sinks below each trunk buffer, the trunk spends 1.13 mW on the
ungated flip-flops, 0.55 mW on the SRAM pins (25 fF each, on buffers of their
own), 0.23 mW on the 44 gates of the configuration registers, which sit in
one patch of about 31 x 24 um and open only for a ring write, and 1.17 mW on
the other gates. It costs the same in every run, so it is most of idle and a
tenth of full load.

Each lever was judged on a placed layout with its clock tree, with the
activity of r20's three power runs (``make power-estimate``). Registers and
clock gates keep their names from synthesis, so the runs' activity lands on
them, and the tree and the logic between them take it from there. On r20's
own tree the estimate gave 30.23, 3.77 and 14.12 mW. It follows the tree and
the gates closely, but not the logic of a new synthesis, whose cells have new
names, so a lever that changes the RTL was measured again by the sign-off
power runs on its routed layout.

The levers taken:

- A clock gate in each SRAM wrapper, enabled by the access. The trunk then
  sees a 2.2 fF gate pin for each 25 fF macro pin, and the macro is clocked
  only in the cycles with an access. The SRAMs' own power falls with it, from
  about 104 to 62 mW at full load and 39 mW idle (an estimate from their
  typical view, outside the shares).
- One gate over all configuration registers, enabled by an applied ring write
  or the core reset, above the gate of each register. The trunk reaches one
  gate pin in the configuration patch instead of 44.
- The delay cells ``HB1xp67`` to ``HB4xp67`` (RVT) for hold repair, which the
  kit's bar on the smallest cells had kept out. ``HB4xp67`` gives about twice
  the delay of a ``BUFx4`` for the same area at SS. The SRAM gates move the
  macros' clocks against the registers that write them, and the hold repair
  that followed took the cell area 48 um2 past release 1.1's. With the delay
  cells the same placement took 2,631 hold cells against 3,167, mostly
  HB1xp67, and 61 um2 less area (trials f3 and h3).
- The repair on extracted wires now acts below the setup and hold margins of
  release 1.1 (15 ps and 10 ps), not only below zero, so that the margins are
  not given up.

The two RTL changes (trial g3 of run r22) gave, by sign-off on the routed
layout, 29.75 mW at full load, 2.87 mW idle (9.65%) and 13.22 mW SAO-only
(44.46%), against r20's 30.25, 3.77 and 13.83 mW. The ungated trunk fell from
182 to 126 buffers and from 3.08 to 2.21 mW.

Measured and not taken (run r21, estimates at the tree stage on r20's
placement, workload and idle against r20's 30.23 and 3.77 mW):

============================================ ============== ==================================
trial                                        workload, idle result
============================================ ============== ==================================
``BUFx4`` to ``BUFx12f`` in the tree list    30.95, 3.99    twice the buffers, three more
                                                            levels, latency +44 ps
``BUFx4`` to ``BUFx8`` only                  30.83, 3.90    latency +100 ps
``BUFx12f`` to ``BUFx24``                    31.53, 4.06    larger cells on the same tree
skew bound 40 ps                             30.23, 3.77    the same tree
slew aim 55 ps                               31.56, 3.97    more buffers, latency +83 ps
clusters of 40 within 60 um                  30.09, 3.64    a small gain alone
clusters of 20 within 40 um                  31.19, 3.77    more leaves
``ICGx2`` for every gate                     29.82, 3.74    tree -0.66 mW, gates +0.07 mW
``ICGx2`` and clusters of 40                 31.06, 4.21    4,179 buffers: the two do not add
``ICGx4`` for every gate                     29.84, 3.89    idle rose
SRAM pins asked 15 ps early (on g5)          routed         the trunk grew to 274 buffers
no offset for the input port registers       30.04, 3.62    flow hold 1.6 ps at the tree
                                                            stage, so more hold padding
downsizing for power, tree stage and routed  30.23, 3.77    every move taken back
delay cells in the tree list                 30.23, 3.77    cells barred from use are ignored
============================================ ============== ==================================

Two more trials were routed and measured by sign-off:

- The lane stage valids with the CC-SAO read flags, and the control of the two
  line-buffer readers, behind gates of their own that open whenever one of
  their registers would change (trial g5, on top of g3). The flip-flops' clock
  pins drew 0.07 mW less in idle, but the new synthesis placed the design
  otherwise and the tree builder gave the trunk 180 buffers against 126: 29.91,
  3.29 (11.0%) and 13.67 mW. The change was left out.
- Synthesis with a power goal (trial s1): 1.4% more cells and 96 more
  inferred clock gates, 30.92, 4.69 (15.2%) and 14.92 mW.

None of these reaches the 10% cut of full-load power that release 1.2 aims
at. The clock tree is 8 of the 30 mW, and of the rest the bilateral filter's
logic alone is 7.7 mW, which changes with the window data in every cycle. The
levers above are the ones that the tree and the gating data support. The tree
builder's trunk also moves by about 0.5 mW between placements of equal
netlists' worth (g3 against g5), which is as large as most single levers, so
each lever was kept only on a routed and measured layout.
