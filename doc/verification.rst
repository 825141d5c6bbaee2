============
Verification
============

The function is checked at the ports of ``ilf`` against a reference model
written from the specification, and each output beat must match it bit for
bit. The implementation is judged by the installed sign-off command, and the
project's own scripts cover the targets that the command does not measure.

Reference model
===============

``model/ilf_model_pkg.sv`` holds the class ``ilf_model``, which implements
the specification: availability at CTU and picture edges, the bilateral, SAO
and CC-SAO offsets, the merge and clip, the output order, the register map,
the commit rule and the effect of each reset. It takes parameter words, beats
and ring requests in the order that the core takes them and gives the expected
output beats in order.

``tests/model/model_test.sv`` is the model's own test. It checks worked values
of the bilateral weights and offsets, the SAO edge categories, the SAO band
with its wrap-around, the CC-SAO edge classes and the output order of full and
short CTUs. It runs outside CI with ``make -f tests/model/Makefile
model-test``.

Testbench
=========

The testbench ``ilf_tb`` (``tb/``) uses the model as its scoreboard. It drives
the three streams and the ring, and in each run it checks that:

- every output beat taken matches the model, in the specification's order,
  and no beat is lost or repeated
- ``out_valid`` and ``out_data`` hold until the beat is taken
- ``in_ready``, ``par_ready`` and ``out_valid`` are low from the cycle after
  the third rising edge that samples the core reset low until it ends, and no
  stream control or offered ``out_data`` is unknown after it
- each passing flit leaves ``ring_out`` 8 ``ring_clk`` cycles after it
  arrived, and each response carries the expected type, node, status, tag,
  address and data, busy answers included
- with the input offered and the output ready, no beat is refused outside
  the last group row, beats of the last group row are taken at least three
  cycles apart, and no output beat leaves more than ten cycles after its
  window was complete
- the ten-cycle limit also holds for every output beat for which ``out_ready``
  was high from the acceptance of its completing beat until the beat was
  shown, stalls or not, and a beat is taken only while at most 12 windows are
  accepted and not yet transferred
- where its probes are bound, no filter or neighbour set that the CTU
  disables has its clock gate open, the window's read registers load in
  exactly the cycles in which ``in_ready`` is high, and every access of a
  line-buffer SRAM is one that the specification gives to the CTU in progress
  (see Gate and line-buffer rules)
- the run ends before the testbench's watchdog

The column_59 and stalls runs put flat blocks with small steps across CTU
edges, so that the low bits of the line buffer and the column buffer reach
the output.

``clk`` runs at 0.6667 ns and ``ring_clk`` at 10 ns, with a phase between them
drawn from the seed. The two periods are not in a whole ratio, so that phase
drifts by 5 ps a ``ring_clk`` cycle. The core_reset run is the exception. Its
``ring_clk`` period is exactly 15 ``clk`` periods (10.005 ns), so that the
phase stays fixed and its reset points compare cycle for cycle. Both resets
are held for twice their minimum length at power-up, except in both_resets,
which holds them for the minimum from the first cycle. Later resets are held
for the minimum, 75 ``clk`` or 5 ``ring_clk`` cycles. A run prints
``BENCH PASS`` or ``BENCH FAIL`` with the first failures. Pictures are given
as CTU columns by luma rows.

=============== ===== ==================================================================
run             seed  stimulus and checks
=============== ===== ==================================================================
workload        1     every filter on, input always valid and output always ready,
                      2 x 256 picture, prints ``ctu_cycles``, ``latency_cycles`` and the
                      power window
sao_only        1     the workload's settings and picture with bilateral and CC-SAO off,
                      prints the power window
idle            1     the workload's settings and commit, then no traffic for the
                      picture's cycles, prints the power window
stalls          2     random stalls on all three streams with one-cycle pulses and low
                      stretches up to 400 cycles, random data on idle inputs, a short
                      last CTU row, no beat lost or repeated (review R2), then input
                      always valid with isolated stalls of 1 to 20 cycles, one in the
                      last group row of each CTU and some before the final beat (R11)
core_reset      3     core reset in mid-picture, a write during it refused, registers
                      read 0 after it, the old stream carrying on with a word without
                      the picture-start flag and no beat taken for 3,000 cycles (R12),
                      the waiting picture needs tables and a commit, 191 reset points
                      around a register access from a random start state, a picture
                      after, and a word after a picture-end word not started
ring_reset      4     ring reset in mid-picture, flits during it and the request at the
                      first three edges after it ignored and not passed on (R10), the
                      request at the fourth edge refused in the picture (review R8),
                      24 reset points on a register write from a random start state, a
                      write at the fourth edge applied after a ring reset between
                      pictures
both_resets     5     both resets at their minimum length at power-up, 144 points from
                      a random start state, both resets across one crossing, status 0
                      after, a picture from the reset state at every eighth point
configuration   6     reset values, unmapped addresses and kinds, read-back of the
                      registers, busy spacing, pass-through for other nodes, responses,
                      reserved types and incomplete packets, the commit rule, refusals
                      in a picture, a picture-start word waiting for its commit, and a
                      write on each cycle around the taking of a picture-start word
                      (review R8)
picture_edges   7     high-contrast luma rows where the last group row reloads, in
                      full and short CTUs (review R1), and a 256 x 256 picture of full
                      CTU rows paused between CTUs and between CTU rows, with writes and
                      a commit refused in the pauses and applied after its end (R9)
column_59       8     a picture 60 CTUs wide, a full CTU row and a short one below it,
                      so every line-buffer SRAM is written and read back
full_tables     9     the tables loaded by packets on consecutive ring cycles, each
                      busy one sent again until done (R10), classes wider than eight
                      bits, random enables
=============== ===== ==================================================================

Resets
======

Each reset point starts from a state drawn at random: a picture of 1 x 8
in flight, a table write just answered, or idle between pictures. A ring
request then crosses to the core, and the reset is placed at one cycle of
that crossing. The request is a read of the status or strength register or a
write of the strength in core_reset, a write of the strength in ring_reset,
and a read of the status, a write of the strength or a commit in
both_resets. Every reset at a point has its minimum length. The runs print
how many points found beats of a picture still to come.

In core_reset the core reset starts at each ``clk`` cycle from 50 cycles
before the request's header to 140 after it, one cycle apart. At the phase
of this run the core decides the request 33 cycles after the header, so the
end of the reset passes that cycle as well as its start. The last starts come 20 cycles after
the response, which leaves 120 cycles after the header. The run requires
that the starts for which the core refused the request form one block of
exactly 75 cycles, the length of the reset, and that the points reach past it
on both sides. The start one cycle before that block puts the decision in the
first cycle after the reset ends, and the scoreboard checks that request like
every other, a write answered done being applied. A core that refused for
one cycle more, or lost the request there, fails this check or the
scoreboard. A request in a picture is a read, because the picture refuses
writes anyway.

In ring_reset the ring reset starts at each ``ring_clk`` cycle from the header
to 11 cycles after it, twice, which reaches three cycles past the response.
A write whose response is lost is settled by the read that follows, which
must be answered.

In both_resets both resets start together at each ``clk`` cycle from the
header to 143 cycles after it. The ring reset is sampled on the next
``ring_clk`` edge, so each ``ring_clk`` cycle of the crossing is met from 15
different ``clk`` phases.

The first access after the ring reset is covered by the flits sent during it.
The request at the first three edges after the reset is ignored and the one at
the fourth edge is answered, refused in a picture and applied between
pictures. After a core reset no stream transfer can come in its first cycle,
because a picture needs a commit. The words offered from that cycle on must
wait, which core_reset checks with a word without the picture-start flag and
with a picture queued during the reset.

Class changes
-------------

The window unit stops the clocks of the neighbour registers that no filter of
the CTU reads, so such a register can hold a sample of an older CTU or picture,
which only the filters' edge class and direction selection keep out of the
result. The bench run classes (seed 21, about 8 s) changes the filters from
one CTU to the next in the six parts below, in the order picture start,
early word, mixed, stalls, core reset and rounding. Each part is also a run
of its own (``+test=classes_mixed`` and so on, with the seeds given), which
sign-off does not list. Every output beat is checked against the model as in the other
runs, and each part also checks that all 64 output beats of each group row of
its finished pictures matched.

The run classes_mixed (seed 21) walks six CTU classes: bilateral with SAO
edge class 0, SAO edge class 1 alone, SAO band, CC-SAO alone, SAO edge class 3
with CC-SAO, and bilateral alone. They fill the first CTU rows of two 3 x 136
pictures in this order and the short second rows in the reverse order, so
each CTU has a CTU of another class beside it and above or below it. The
CC-SAO classifier is set per picture, so luma has edge classification off
(direction 2) and chroma has it on in the first two pictures, and the other
way round in the last two. The Cb and Cr edge classes are those of luma turned
by one and by two. The samples are of the high-contrast style.

The run classes_picture_start (seed 22) sends a 2 x 136 picture with SAO edge
class 1 in every CTU and component. Then a 2 x 136 picture and a 1 x 8 picture
start with a CTU of SAO edge class 2 and CC-SAO edge classification in
direction 3, which loads the two diagonal pairs for the first time at a
picture corner, where nothing above or to the left is available.

The run classes_early_word (seed 23) sends two 1 x 136 pictures whose first
CTU has SAO edge class 1 alone. The word of the short CTU below (SAO edge
class 0 alone, then bilateral with SAO edge class 3 and CC-SAO) is offered from
the start of the picture. The run checks that it is taken before the last two
group rows of the first CTU (luma rows 124 to 127) and that these rows match.

The run classes_core_reset (seed 24) applies three core resets of the minimum
length in 2 x 136 pictures of mixed classes: one at a random beat, one up to
three cycles after a beat of the last group row, and one up to nine cycles
after the final beat of a CTU, while its lower windows leave. The registers and
tables are written again after each reset. An SAO-only picture with all four
edge classes and a bilateral picture follow and are checked whole. The check
for an unknown ``out_data`` with ``out_valid`` high acts only in a four-state
simulator.

The run classes_stalls (seed 25) cycles nine classes through a 3 x 264 picture
while ``out_ready`` drops for 1 to 8 cycles, at most three times a CTU,
whenever the next input beat is in the last group row of a CTU or in the first
16 beats of the next. Every output beat without a stall must meet the
ten-cycle latency limit, and ``ctu_cycles`` must stay at 4,300 or below in spite
of the stalls.

The run classes_rounding is the directed check of the bilateral offset's
rounding (Specification, Bilateral offset): two one-CTU pictures at QP band 6
or 7, with strengths 1 and 15, whose diamonds give ``p`` the values 0, +-1,
+-15, +-16, +-17, +-47, +-48, +-49 and, at strength 15, +-240, +-720 and
+-1740 (the largest that the weight tables reach, 4 x (13 + 9 + 7) x 15) in
each of the six lanes, each diamond beside its mirror image. The bench
recomputes each diamond's ``p`` from the samples with the model's terms, fails
for every lane and value never reached, and requires each mirror pair to give
offsets of equal size and opposite sign at the output. The model's own test
holds the rounding's worked values. Run once on the RTL of release 1.0.1, which
rounds the other way, the check failed as it should: the directed pictures
alone gave 98 failures and 54 of 78 mirror pairs equal, the whole ``classes``
run 4,306 failures, and the model test with the old rounding 6 failures
(runs/r18). It keeps every neighbour inside the CTU and directs only strengths
1 and 15; other strengths and CTU borders rest on the random runs.

Gate and line-buffer rules
--------------------------

Two rules concern what no port shows, the clock gates of the lanes and of the
window's read registers, and the accesses of the line-buffer SRAMs. The probes
in ``tb/ilf_tb_probes.sv`` and the read gate rule in ``tb/ilf_tb_read_gate.sv``
are bound into the RTL of ``ilf`` and sample them at each rising ``clk`` edge.
The expectation comes from the parameter words that the testbench sends, from
the registers as the model holds them when the picture starts and from
``in_ready`` at the port, never from the RTL's own decode.

The gate rule is that of Clocking (Clock gating). For each CTU and component,
the bilateral filter is disabled when its enable is clear or its strength is 0,
SAO when its enable is clear or the selected set has type 0 or 3, and CC-SAO
when its enable is clear. A pair is disabled unless the bilateral filter is
enabled, the SAO set is of edge type with that class, or CC-SAO is enabled
with that direction, and the outer taps are disabled unless the bilateral
filter is enabled. In every lane the gate of each disabled filter and set must
stay closed from the second rising edge after the CTU's beat (1, 0) is
accepted, when the lanes hold its context, until the next CTU's beat (1, 0) is
accepted or a core reset takes effect. The lanes hold no CTU from a core reset
until the context of the next CTU (Specification, Resets), so all eight gates
of every lane must stay closed then. A gate that is unknown counts as open.

The window's read gate (``u_window.u_read_gate``) follows the Specification
(Input and read registers). Its enable, sampled at each rising edge, must equal
``in_ready`` as the testbench saw it in the cycle that the edge ends, so the
gate must be open in every cycle with ``in_ready`` high and closed in every
other. The rule holds in every cycle from the end of the power-on reset, core
resets included, and an unknown enable fails it. It is judged at the rising
edge itself and reported through the testbench's failure count, so a failure
ends the run in ``BENCH FAIL`` as the other rules do.

The line-buffer rule is that of the Specification (Memories). Each access at
the pins of each of the ten SRAMs must be the next one that the rule gives its
bank, for the parameter words in the order that the core accepted them. A
CTU's reads must be complete when its beat (1, 62) is accepted, and eight
cycles after its final beat it must have made all its accesses, 40 or 80.
Every expected access is cleared one cycle after a core reset takes effect, so
no access may follow it until the core accepts a parameter word.

Both rules act in all twelve runs. Over them the lanes saw 348 CTU contexts
by component with the bilateral filter disabled by its enable and 308 with it
enabled at strength 0, 257 with SAO disabled by its enable and 319 with an SAO
set of type 0 or 3, and 352 with CC-SAO disabled. The pictures that
core_reset and both_resets send after a reset, with every register at 0, give
most of the contexts at strength 0 and of type 0. The line buffer saw 4,040
reads and 13,416 writes, which matched. On the RTL of release 1.4 the read
gate was checked in 1,489,784 cycles of the twelve runs, 927,823 of them with
``in_ready`` low.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - build
     - simulator
     - gate and line-buffer rules
   * - sign-off's bench on the RTL
     - Verilator
     - not checked, no probes
   * - sign-off's runs on the synthesized and final netlists
     - Verilator
     - not checked, no probes
   * - sign-off's coverage and mutants
     - Verilator
     - not checked, no probes
   * - ``check-bench-rules``, on the RTL
     - the team's simulator
     - checked in all twelve runs

Sign-off's design check counts every place where its testbench reaches inside
the design, and its netlists and mutated copies are flat, so the probes and
the read gate rule stay in files of their own that only ``check-bench-rules``
compiles. Without them a run prints ``gate and line-buffer rules not checked:
no probes in this build`` and its other checks act as before.
``check-bench-rules`` passes ``+bench_rules``, with which a build without the
probes fails. It fails a run that does not end in ``BENCH PASS`` with the
summary lines of both rules. The read gate rule prints its line (``gate rule:
window read gate checked in N cycles, M of them with in_ready low``) when the
simulation finishes, after ``BENCH PASS``, and a run without that line fails
as well. The whole fails when no run sends one of the five kinds of disabled
filter above, reads the line buffer or holds ``in_ready`` low. A failure
prints one of these messages:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - rule
     - message
   * - gate
     - ``gate rule: lane L (component M) G gate open for picture P CTU (R, C),
       which disables it``, where G is ``bilateral``, ``SAO``, ``CC-SAO``,
       ``pair K set`` or ``outer-tap set``, and ``unknown`` may stand for
       ``open``
   * - gate
     - ``gate rule: lane L (component M) G gate open after a core reset, before
       the next CTU``, or ``after the power-on reset, before any CTU``
   * - gate
     - ``gate rule: window read gate open with in_ready low, after beat (r, c)
       of picture P CTU (R, C)``, with ``closed`` and ``high`` alike, and
       ``unknown`` for an unknown enable. The place reads ``before any beat``
       or ``after a core reset, before the next beat`` where no beat has been
       taken since
   * - line buffer
     - ``line-buffer rule: luma SRAM K read of word W, where no CTU has an
       access due``, with ``chroma`` and ``write`` alike, and ``and no word
       was taken since the reset`` added where that holds
   * - line buffer
     - ``line-buffer rule: luma SRAM K read of word W, where the next access
       due is a write of SRAM J word V``
   * - line buffer
     - ``line-buffer rule: picture P CTU (R, C) made N of its T SRAM accesses``
   * - line buffer
     - ``line-buffer rule: picture P CTU (R, C) took beat (1, 62) with N of
       its reads not made``
   * - line buffer
     - ``line-buffer rule: luma SRAM K with select S, write E, address A``, for
       an unknown pin

Figures
=======

The workload prints two figures, which sign-off holds to the specification's
limits as ``bench_ctu_cycles`` (at most 4,300) and ``bench_latency_cycles``
(at most 10).

Run r03 recorded 4,227 and 10, and r05 passed the same check. Both figures
are defined in the specification (Throughput and latency). For
``ctu_cycles`` the testbench notes the cycle in which the first beat of each
CTU is taken and keeps the largest difference between two consecutive full
CTUs of one picture. A full CTU is expected to take 63 x 64 = 4,032 cycles for
the rows at one beat a cycle, 64 x 3 = 192 for the last group row at one beat
every third cycle and 3 for the final windows. That is 4,227 cycles, 73 cycles
(1.7%) inside the limit.

For ``latency_cycles`` the testbench takes, for each output beat, the cycle in
which ``out_valid`` first shows it less the cycle in which the input beat that
completed its window was taken, and keeps the largest. A single window takes
five cycles from the input register to the output register, three of them in
the lanes (see Clocking, Lane pipeline). At the final beat of a CTU six
windows enter the lanes one per cycle, and the figure is expected to be 10.
There is no margin, and any added stage breaks the limit.

The workload, sao_only and idle runs also print ``traffic_start_ns`` and
``traffic_end_ns``, which bound the window over which power is taken. The
three runs draw the same settings and picture, and their power compares.

Project scripts
===============

These scripts cover what the sign-off command does not measure. Each has a
case in ``tests/cases/`` on which it must fail, and a script that cannot run
fails.

.. list-table::
   :header-rows: 1
   :widths: 15 25 22 20 18

   * - target
     - script
     - make target
     - failing case
     - in CI
   * - floorplan and scan
     - ``scripts/check_floorplan.py``
     - ``check-floorplan``
     - ``pin_moved.def``
     - on the placed design
   * - scan shift
     - ``scripts/scan_shift_sim``
     - ``scan-sim``
     - ``scan_chain_skip``
     - on the final netlist
   * - four-state reset
     - ``scripts/check_reset_x.py``
     - ``check-reset-x``
     - ``reset_x_unknown``
     - on the RTL and the synthesized netlist
   * - power ratios
     - ``scripts/check_power_ratio.py``
     - ``check-power-ratio``
     - ``power_ratio_missed``
     - the case only
   * - SLVT share
     - ``scripts/check_slvt.py``
     - ``check-slvt``
     - ``slvt_share_high``
     - on the netlists built
   * - gated share
     - ``scripts/check_gated.py``
     - ``check-gated``
     - ``gated_share_low``
     - on the netlists built
   * - gate and line-buffer rules
     - ``scripts/check_bench_rules.py``
     - ``check-bench-rules``
     - the seventeen ``mutant_*`` patches in ``BENCH_RULE_CASES``
     - on the RTL

Each failing case has a make target of its own (``check-floorplan-case``,
``scan-sim-case`` and ``check-cases`` for the other five), which passes only
when the script fails on the case with the expected message. A case of the
bench rules is a patch that puts one mutant into a copy of the RTL. Three of
them are the faults that the gate and line-buffer rules were written for, and
fourteen are faults in the control that keeps the stream inputs off the
clock-gate enables (see Clocking, Stream inputs). Two of these fourteen change
only when the window's read registers load, and the read gate rule fails them.
``check-bench-rules-case`` runs each patched copy in core_reset, or in the run
that ``BENCH_RULE_RUN.<case>`` names where core_reset cannot fail it, and each
copy must fail with its own message. The unpatched RTL must pass every run used.

======================================= ============= ==================================================
case                                    run           failure
======================================= ============= ==================================================
``mutant_entry_write_held``             stalls        ``unknown out_data``, from a FIFO entry never
                                                      written
``mutant_head_gate_shown``              core_reset    first output beat of a CTU wrong
``mutant_head_hold_unready``            stalls        ``out_valid or out_data changed before the beat
                                                      ... was taken``
``mutant_beat_data_swapped``            core_reset    first output beat unknown
``mutant_param_load_valid``             core_reset    ``traffic stopped``, a word never taken
``mutant_row_unqualified``              core_reset    ``refused outside the last group row``
``mutant_reserved_unqualified``         stalls        ``taken with N windows not yet transferred``
``mutant_ctu_end_ignored``              core_reset    ``took beat (1, 62) with N of its reads not made``
``mutant_ctx_load_column``              core_reset    first two output columns of a CTU wrong
``mutant_ctx_load_next``                stalls, seed  gate rule: a bilateral gate open for a CTU that
                                        3             disables it
``mutant_param_kept_untaken``           stalls        a word taken twice: a line-buffer read where no
                                                      access is due, or an output beat not expected
``mutant_param_ready_unheld``           core_reset    ``no word without a picture start after the
                                                      reset``
``mutant_read_gate_open``               core_reset    ``gate rule: window read gate open with in_ready
                                                      low``, from the end of the power-on reset
``mutant_read_gate_late``               core_reset    ``gate rule: window read gate closed with
                                                      in_ready high``, before the first beat
======================================= ============= ==================================================

One more patch in ``tests/cases/`` passes all twelve runs of the testbench,
with the gate and line-buffer rules, and is left out of ``BENCH_RULE_CASES``
because it changes only values that the design never uses. No port, gate rule
or line-buffer rule can observe it (Design review, R33), so it stays a
survivor. ``mutant_ctx_load_next`` passes the twelve runs too, since it needs
a stall that none of them makes, and the stall run with seed 3 kills it in
``check-bench-rules-case``.

=========================== =================================== =====================================================
case                        change                              why every run passes
=========================== =================================== =====================================================
``mutant_beat_data_unheld`` ``beat_data`` is ``in_data_q`` in   The held beat is read only by the two empty shifts
                            every cycle                         after column 63. Their samples lie right of the CTU
                                                                and are never available, and in every run the input
                                                                register still holds the final beat at those shifts.
=========================== =================================== =====================================================

It was also run with the unused values made unknown, and then inverted, and
all twelve runs still passed. The read gate patches ``mutant_read_gate_open``
(the read registers load in every cycle) and ``mutant_read_gate_late`` (they
load on ``beat_valid``) passed every run as well until the read gate rule,
because the registers are read only in the cycle of a beat and hold the rows
that the beat reads in both designs. The rule now fails both in core_reset.

The SLVT and gated shares are taken on the synthesized netlist and, once it
exists, on the final netlist. The power ratios need three sign-off power runs
on the routed design (``check-power-runs``), one on each of the workload, idle
and SAO-only runs of the testbench.

The floorplan check holds the placed design and the flow's settings to these
targets:

- utilization set at 63%, and at most 72% once placed
- ten line-buffer SRAMs in their rows on the north and south edges, in their
  orientations, and six offset SRAMs in two columns on the east edge
- no cell in a halo or pin channel
- each pin on its edge, in the frozen order
- signals at M7 or below, straps on M8 and M9, and supply wires on M3 to M7
  within the bounds in Floorplan, Supply on the signal layers
- each flip-flop a scan flip-flop in one chain only, with chains 0 to 6
  on ``clk`` and chain 7 on ``ring_clk``

The scan shift simulation shifts a pattern through each chain of the final
netlist in shift mode and compares what leaves each ``scan_out`` with the
chain order. The four-state check starts from power-up, where all registers
are unknown, applies both resets at their minimum length and fails if
``in_ready``, ``par_ready``, ``out_valid`` or ``ring_out_valid`` is unknown
after them. The power ratios compare the standard-cell power of the idle and
SAO-only runs with that of the workload, against 15% and 50%, with SRAM power
reported apart as an estimate. The SLVT share counts cells, with fill, taps
and SRAMs left out, against 28%. The gated share counts the flip-flops whose
clock comes from a clock gate, against 90%.

=================== =============================== ============================================
check               netlist                         result
=================== =============================== ============================================
four-state reset    synthesized, r16 (7932934)      no control output unknown
SLVT share          routed, r16 (7932934)           13.1% of cells (12,270 of 93,772)
gated share         routed, r16 (7932934)           99.58% (30,340 of 30,467)
scan shift          routed, r16 (7932934)           all eight chains pass, no wrong bit
floorplan           placed, r16 (7932934)           every item passes, utilization 64.5%
views               r16 (7932934)                   every item passes, 32 arcs a mode within 5 ps
bench rules         RTL, r16 (7932934)              all twelve runs pass both rules
power ratios        routed, r16 (7932934)           idle 12.62%, SAO-only 46.57%, both pass
=================== =============================== ============================================

Sign-off
========

The installed sign-off command judges the design and is configured by
``signoff/ilf.toml``. That file includes the specification's limits
(``signoff/ilf.limits.toml``, locked) and the supply points
(``signoff/ilf_power.toml``, generated). It runs the testbench on the RTL and
on the netlists, coverage, mutants, equivalence, clock-domain crossings,
timing in both modes at the slow and fast corners with 5% OCV, port budgets,
slew, capacitance and fanout, placement, routing, antennas, the power grid,
static IR drop, DRC and LVS. The project writes no copy, wrapper or test of
these checks.

CI runs ``make test``, which runs these in turn:

- the lock, design, bench, coverage and mutant checks of sign-off
- the flow through the final layout, and sign-off's early check on the placed
  DEF
- sign-off's placement, macro, grid, routing, constraint, exception, slack and
  electrical checks on the final layout
- the equivalence proof of the final netlist against the RTL
- the floorplan check, the scan shift simulation, the four-state check, the
  SLVT and gated shares, and the failing case of each project script

Three equivalence checks cover the netlists, and they differ in reach.
Sign-off's ``rtl`` check compares the synthesized netlist with the RTL and its
``equiv`` check the final netlist with the synthesized one, output by output
and register by register, with ``scan_en`` at 0. The ``rtl`` check settles
most points by proof and leaves a few to random simulation: in r16 it noted
that 48 of its 93,129 compare points, bits of ``sum_second`` in lane 0's
bilateral filter, rest on 20,000 random cycles rather than a proof, and a
rebuild of commit 507c245 noted the same. The project's own check
(``make equiv``) proves the final netlist equal to the RTL with the
equivalence checker, with ``scan_en`` at 0 and the SRAMs compared at their
pins, and its proof is complete: it passes only on the verdict EQUIVALENT,
and an undecided point fails it.

``make signoff`` runs outside CI. It rebuilds every stage to GDS and the
hand-off views, runs the whole sign-off, then the project's scripts, then the
power runs and the power ratios. Every phase runs, and a miss in any fails the
target at the end. Misses that may land stand in ``signoff/pending`` with
their figures.

Release 1.1
===========

Release 1.1 made the rounding change (see Integration, Release 1.1) as a
functional ECO on the final layout of release 1.0.1, from a patched copy of
the RTL, model, testbench and specification. Its sign-off configuration held
it to the same locked limits and the frozen design's tables, to a table of
what the ECO had to leave as it was, and to goals on the size of the change.
Simulating the frozen and the patched synthesized netlists on 65,536 random
values with the cells' Liberty functions found 48 of 64,611 register,
clock-gate, macro and port inputs changed, the eight bilateral bits of
``lane_out`` in each of the six lanes. Its equivalence proof had two steps,
each complete only on the verdict EQUIVALENT: the patched RTL against its
synthesis with the hints, and that synthesis against the ECO's final netlist
with registers paired by name, whose failing case had to end in a difference
at a ``lane_out`` register. Run r18 records these checks. The main line now
carries the change in its RTL, model, testbench and specification, and the
proof of the final netlist against the RTL covers it as any other function.

Status
======

A result counts here only when ``runs/`` or a commit named here holds a record
of it. Runs r03 and r05 to r07 were whole sign-off runs that ended in SIGNOFF
FAIL, and their records give the misses and fixes. Run r08 (commit 86bb8a3)
ended in SIGNOFF PASS with the SAO-only power share open. Run r13 (commit
ae4cb52), built from a clean checkout, ended in SIGNOFF PASS with 28 checks
passed, and every project check passed after it (release 1.0). Run r16
(commit 7932934), with the port registers of r15 and the checks of the gate
and line-buffer rules, did the same. Run r18 rebuilt it with the same
figures and signed off release 1.1, the ECO, with 29 checks passed and every
project check passing on it (runs/r18). The figures of r16:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - r16 (commit 7932934)
   * - testbench on the RTL and on the netlists, twelve runs
     - pass, ``ctu_cycles`` 4,227, ``latency_cycles`` 10
   * - coverage of lines and branches
     - 100% and 100%
   * - mutants caught (at least 85% and 70%)
     - 27 of 30 over all modules, 18 of 20 in control logic
   * - equivalence, LVS, crossings, structure
     - pass
   * - setup at SS, hold at SS, TT and FF
     - +14.2 ps, +27.8, +16.0 and +10.0 ps
   * - clock pin slew at TT (at most 60 ps)
     - 29.9 ps
   * - static IR drop (at most 3%)
     - 2.19%
   * - DRC, routing
     - no violation, no open
   * - run record row (``runs/signoff.csv``)
     - written
   * - scan shift through the eight chains, four-state reset, equivalence
     - pass
   * - idle and SAO-only power shares
     - 12.62% and 46.57%

Release 1.2 was built from a clean checkout of commit 5c079ad and signed off
in run r23 and, with the release bars, in run r24. In r23 every check of the
sign-off command passed but routing, whose router was killed for memory while
the CI run ran beside it, and every project check passed. Its testbench is
release 1.1's, locked, and gave the same cycles and latency. Its figures
against r16's: mutants 28 of 30 and 18 of 20, setup +20.8 ps at SS, hold
+32.2, +19.9 and +13.7 ps at SS, TT and FF, clock pin slew 27.1 ps, drop
1.39%, and power shares of 9.74% idle and 43.89% SAO-only. The project's
check of the abstract (``make check-lef-pins``) found its outline and all 247
pins equal to release 1.0.1's.

The mutant draw of release 1.2 no longer takes the running flag of the luma
line-buffer reader (the first of the reader survivors below), and four
survivors remain: the context gate and the bilateral strength, which the gate
rule catches, and the acknowledge synchronizer and the reader's constant 63,
which change no output. The case ``mutant_reader_running`` still fails
``check-bench-rules``. The description below is that of release 1.1.

Five mutants survive sign-off's mutant check. None of them changes a port at
the specified clocks, and sign-off builds the testbench without the probes of
the gate and line-buffer rules (see Gate and line-buffer rules). Three of them
break one of those rules and fail the core_reset run of ``check-bench-rules``,
each with a case of its own in ``tests/cases/``:

- the test for a bilateral strength of 0 held true in a lane's context
  (``ilf_lane``, line 69). A lane with the bilateral enable set and strength 0
  then runs its bilateral filter and loads every neighbour set. The offset is
  still 0, because the filter's product with a zero strength is the rounding
  constant 16 alone, which the shift by 5 takes to 0, but the gate rule finds
  the bilateral gate and the neighbour sets open (``mutant_bif_strength``).
  This mutant came with the window unit's change (run r10). The column-buffer
  survivor of r08 is no longer drawn, because that change rewrote its line.
- the running flag of the luma line-buffer reader held at 1 in the branch
  where no item leaves (``ilf_linebuf_reader``, line 116). After the power-on
  reset and after every core reset the reader reads one line of the words that
  the last fill left, which the line-buffer rule fails at the first read
  (``mutant_reader_running``). No output changes, because the line is over
  within about 100 cycles of the reset, long before a picture can start, and
  the rows above that it writes are read only by a CTU without the first-row
  flag, after its own fill has written all 64 entries.
- the lane's context gate left shut during reset (``ilf_lane``, line 45). The
  context registers then keep the filters of the last CTU through a core reset,
  and the gate rule finds their gates open between the reset and the next
  CTU's context, or unknown after the power-on reset in a four-state simulator
  (``mutant_context_gate``). No output changes, because the context registers
  are loaded at beat (1, 0) of every CTU before any window reads them.

The patches put each mutant into every instance of its module, where sign-off's
draw has it in one (lanes 2 and 0, and the luma reader).

The other two stay as survivors that change no output, and neither rule
reaches them:

- the acknowledge synchronizer's output held at 1 (``ilf_sync`` in the ring
  node): the node loads the answer and drops its request one ring cycle after
  raising it, and by then the core, 15 times faster, has decided the request
  and holds its status
- the constant 63 of the luma line-buffer reader (``ilf_linebuf_reader``, line
  118). Read as a change of the count of 63, as the report's wording suggests,
  it would stop the stream and the bench would catch it. The mutated netlist of
  r08 instead inverts the 0 that the running flag takes at the 64th item, so
  the flag stays set after a line ends. At that point the reader has issued its
  20 words and holds no data, because 64 items of 40 bits take exactly 20 words
  of 128 bits, and no start comes while a word is in flight (the next parameter
  word is taken only after the final beat of the CTU, which waits for the
  fill). With the flag set it makes no request, so no SRAM access, and gives no
  item until the next start or reset, which set the flag alike in both. The
  reader's early done changes nothing, because a CTU of the first row has its
  fill done at once and any other CTU starts the reader, which clears it

A copy of the RTL with both reader mutants applied as the r08 netlist has them
passed every run of the testbench without its probes. Counters in that copy
showed the line read after each core reset, the flag set after each line with
no request, item or data left, and no entry of that line read by a CTU below
the first row.

Resets and scan
---------------

The resets, scan and the four-state reset are covered as follows. The
testbench results are those of r16, whose sign-off ran every bench run on
the RTL and on the netlists, and the script results are those of r16.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - item
     - run
     - result
   * - core reset alone in mid-traffic
     - core_reset (mid-picture reset, and reset points with beats still to
       come)
     - pass
   * - ring reset alone in mid-traffic
     - ring_reset (mid-picture reset, and reset points with beats still to
       come)
     - pass
   * - an access in the first cycle after the core reset ends
     - core_reset (reset points, refused block of exactly 75 cycles)
     - pass
   * - an access in the first cycle after the ring reset ends
     - ring_reset (request at the fourth edge, in a picture and between
       pictures)
     - pass
   * - core reset alone at its minimum length, random start state, each
       ``clk`` cycle of a crossing
     - core_reset (191 points)
     - pass
   * - ring reset alone at its minimum length, random start state, each
       ``ring_clk`` cycle of a crossing
     - ring_reset (24 points)
     - pass
   * - both resets together at their minimum length, random start state,
       each ``clk`` cycle of a crossing
     - both_resets (144 points)
     - pass
   * - both resets together at their minimum length from a random power-up
       state
     - both_resets, power-on reset, run from random register values
     - pass on the RTL from three random starts and from all ones. The
       both_resets run also passed on the netlists in sign-off's gate-level
       check of r16, from that simulator's own start state
   * - scan shift through every chain
     - scan shift simulation (``scan-sim``) on the final netlist
     - pass, all eight chains, no wrong bit (r16)
   * - four-state reset
     - four-state check (``check-reset-x``) on the RTL and the synthesized
       netlist
     - pass (r16)

These are not covered:

- a reset point at each phase between the two clocks. The core_reset run
  holds one phase, drawn from its seed, and the other runs drift through
  phases without meeting each at each point. A sweep of phases would take
  several times the testbench's time budget.
- a stream transfer in the first cycle after a core reset, because no word or
  beat can be taken before a commit, so the testbench only checks that the
  words offered then wait.
- scan shift in the testbench, because ``scan_out`` is tied low in the RTL and
  the chains exist only after placement. The scan shift simulation covers it
  on the final netlist.
- both resets at their minimum length from a random power-up state on the
  netlists, until sign-off's gate-level check runs this testbench, which
  starts each run from random register values.
