=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding was shown
with a failing case. The plan was then fixed as the table says, and no
requirement was eased.

A second review of the plan, after the first full pass, gave R9 to R12. The
design already had the picture-end flag (R9) and the busy status (R10), and
its window credits held the latency after a stall (R11). R12 changed the RTL.
Each case has a directed test in the bench.

The change of the window unit for the SAO-only power share (run r10) was
reviewed before its RTL, against the requirements and the specification
alone, and gave R13 to R21. R13 was a fault of the change's description, R14
a gap in the bench, and the others are rules that the RTL now follows. The
directed tests are parts of the bench run ``test=classes``.

The clock gates of release 1.2 for power were reviewed before their layout,
against the specification and the plan of the change alone, in two parts. The
gates of the SRAMs and of all configuration registers gave R22 to R24. The
gates of the lane valids and of the line-buffer readers' control gave R25 and
R26, and were then left out because their routed layout drew more power (run
r22, trial g5). No finding changed the function. The testbench of release 1.1
is locked, so the cases are covered by its runs as they stand and by
sign-off's checks on the new layout.

The change that opens every clock gate on registered state alone, for setup
at 1.7 GHz (commit 7005da0, with the synthesis exceptions of commit d387fe5),
was reviewed against the specification, the interface and the clocking notes
in six cases, R27 to R32. None failed. The ports behave as in release 1.3,
and every internal value that a later stage reads is the one that the
specification requires. The twelve runs of the locked testbench passed on the
RTL of commit 7005da0, bit-exact against the model. Directed tests that are
not part of the bench ran the same RTL beside that of release 1.3 on the same
inputs and compared the ports and the values that a later stage reads in every
cycle, under the twelve bench runs, under three more seeds of eight runs and
under a stimulus of their own. They found no difference. The sign-off bench
run (16 of 16 items) and the same directed tests were also run with the
parameter queue of commit 6045e27, which followed, with the same results. The
final parameter queue of commit f691129, whose port registers sit behind a
gate of their own and whose ``par_ready`` and ``param_valid`` are rebuilt from
registers, passed the twelve bench runs in the same side-by-side comparison
with no difference. The directed tests are kept outside the repository. The
synthesis, layout and sign-off of the change are in run r27.

R33 comes from a mutant patch of the same change that survives the testbench
(``tests/cases/mutant_beat_data_unheld``), not from a review. It records a
register whose value no port, gate rule or line-buffer rule can observe.

The clock tree change of release 1.5 (commit 7d6b5eb), which gives every clock
gate the SLVT ``ICGx2``, builds the tree from SLVT buffers and widens the skew
bound to 40 ps, was reviewed against the specification, the floorplan and the
clocking notes alone in five cases, R34 to R38. Each case was timed on the
routed layout of the change with its own parasitics, under the functional
constraints of both grades at SS and FF and under the shift constraints at SS
and FF, and the port registers and SRAM clock pins also at TT. No timing check
failed, and the gate swap changes no function. R37 is a fault of the clocking
notes, which hold every clock pin to 60 ps at TT. Sign-off takes that limit at
the registers' clock pins only, and two SRAM clock pins are slower. Sign-off
was not run again for these cases.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Beat (63, 5) completes windows (61, 5), (62, 4) and (63, 3). Luma sample (122, 10) of window (61, 5) needs (121, 9) in group (60, 4), which three rows of storage had already overwritten with beat (63, 4).
     - high
     - Row storage holds three group rows and one group of luma, and the window of row h-3 is loaded first at each beat of the last row.
     - testbench run with a high-contrast pattern on luma rows 120 to 123 and the 135 degree SAO class, in full and short CTUs, bit-exact against the model
   * - R2
     - A registered ``out_ready`` either shows a taken beat again or moves on in a cycle where ready was low. The only safe use of it is one beat every second cycle, 8,192 cycles a CTU against 4,300.
     - high
     - ``out_ready`` drives the load enables of the output register and of the FIFO behind it directly, so a beat moves only in a cycle where ready is high. The FIFO fills only under back-pressure and its credits stop the input.
     - testbench run ``test=stalls`` with one-cycle ``out_ready`` pulses and long low stretches, no beat repeated or lost, and the ``out_ready`` port path in the timing reports
   * - R3
     - At the final beat of a CTU the sixth window reaches the merge register at cycle 10, and a FIFO register in front of ``out_data`` makes it 11.
     - high
     - The merge and clip load the ``out_data`` register directly, and the FIFO fills only under back-pressure.
     - ``FIGURE latency_cycles`` of ``test=workload``, held to 10 by the locked goal
   * - R4
     - With three lanes the twelve chroma samples that depend on the final beat of a CTU take twelve cycles on one chroma lane, so the last leaves at cycle 16 against 10.
     - medium
     - Six lanes are built. Three are used only if the level cannot be signed off at six on this machine, with the latency miss listed.
     - the cell count of the first synthesis in the run records, and the latency figure
   * - R5
     - 137 mW on 0.045 mm2 is about 3.05 W/mm2 and 196 mA a rail. One source point for each 50 um bump scales to about 5% of drop against 3%.
     - high
     - Each bump is a 16 um pad modelled as source points on the M9 straps under it, with M8 and M9 straps of 1.6 um or more, at most 30 um apart. Since r12 M8 carries 0.3 um straps every 1.62 um instead, so that every rail can stack to M8 or M9 without straps on a signal layer, and the drop fell.
     - sign-off ``ir`` at the first full pass, and its run record
   * - R6
     - The west half of the middle band is at most 9,900 um2, and the row storage and column buffer need about 7,800 um2 of it before routing.
     - high
     - The window unit takes the whole west side, beside both SRAM banks and in the west of the middle band, and the lanes take the east of the band.
     - the first placement's density and congestion maps and their run record
   * - R7
     - 24,000 x 0.3645 + 56,000 x 0.08 um2 is about 13,230 um2, not 12,000, which put the 150 x 300 um outline at 65 to 66% instead of 63%.
     - medium
     - Core of about 46,600 um2 (153 x 305 um) until the first synthesis replaces the estimate.
     - the utilization check on the placed design, and the outline frozen from the synthesized area
   * - R8
     - The core takes a picture-start word at t = 0 while a synchronized copy of its state in the ring node says idle for another 10 to 30 ns, so a write at t = 10 ns is applied mid-picture. After a ring reset alone the copy reads idle, so a write in the first cycle after it is applied.
     - high
     - The core decides every write in one cycle from its own state and returns the result with the acknowledge. The ring node answers from that status.
     - testbench cases with a write on each cycle around the taking of a picture-start word, and a write in the first ring cycle after a ring reset in mid-picture
   * - R9
     - A 7,680 x 4,224 picture ends on a full CTU row. With only a picture-start flag the core cannot tell its end from a pause between CTUs, so either the next picture's table writes are refused and the block hangs, or a late word in mid-picture lets a write change offsets in use.
     - high
     - The parameter word carries a picture-end flag, and the picture ends when the last output beat of that CTU is transferred. A pause is never taken as the end, and writes in it are refused.
     - ``test=picture_edges``: a 256 x 256 picture of full CTU rows, paused between CTUs and between CTU rows, with writes and a commit refused in the pauses and applied after the end
   * - R10
     - The ring port has no ready signal, and a write takes about 60 ns to cross. Offset words sent back to back would be lost, as would a word sent during a ring reset or the three cycles after it.
     - medium
     - The ring moves every flit every cycle, so flow control is the busy status: a request within 10 cycles of the last one that was not busy is answered busy with no effect, and the controller resends it. For table writes it resends, in order, every table write from the low half of the entry whose write was first answered busy, and it sends the commit only once every earlier request has been answered done (Interface, Ring). Flits during a ring reset and at the first three edges after it are ignored and not passed on.
     - ``test=full_tables``, which loads its tables with packets on consecutive cycles and resends the busy ones, and ``test=ring_reset`` with flits during the reset. ``test=full_tables`` resends only the requests answered busy, and its reference model builds each entry from the last low half written, as the block does, so it checks the block against the register rule and not the resend procedure above, which no test sends.
   * - R11
     - After six cycles of ``out_ready`` low, six results queue behind the output register. At full input rate the queue never drains, and later windows take 11 cycles against 10.
     - medium
     - Held by the design: the input takes a beat only while at most 12 windows are accepted and not yet transferred, which bounds the queue and the latency. The specification now states the limit for every beat with ``out_ready`` high from its acceptance.
     - ``test=stalls`` with isolated stalls of 1 to 20 cycles, in the last group row and before the final beat, and the latency check in every run (largest 10)
   * - R12
     - The core alone is reset in mid-CTU while the parser and deblocking stage carry on. The next word has no picture-start flag and is taken, and the old CTU's remaining beats are framed as a new CTU with tables that were never rewritten.
     - high
     - Outside a picture the core takes only a picture-start word, and only after a commit. Any other word waits and the stream stops. The parser and the deblocking stage are reset with the block and restart at a picture start.
     - ``test=core_reset``: after a reset in mid-picture the old stream carries on, and no beat is taken until a second reset
   * - R13
     - The description listed the held luma bits to stop by view position. Read that way, row 1 position 3 bits 0-9 and 20-29 are the window's own centre samples of lanes 0 and 2, so an SAO-only CTU would filter stale centres.
     - high
     - The stopped bits are given by held position, position 3 holding the next window's left group and position 4 its centre, in a table of the region's RTL. Every stopped bit is one that only an outer tap reads in the centre window.
     - ``test=classes``, every part bit-exact, and every other run with SAO-only CTUs (``test=sao_only``)
   * - R14
     - No run changed the filter class between CTUs, so a stale neighbour set would never be read by a filter that needs it.
     - high
     - Directed runs with a different class in each neighbouring CTU, at picture starts, with an early parameter word, with stalls and with resets.
     - ``test=classes``
   * - R15
     - In a 128 x 136 picture the short CTU's word may be taken while the CTU above is in rows 62 and 63. A rule for the last two rows that read the new CTU's height would stop those rows' outer samples, and a lower window would read a stale (-1,0) neighbour.
     - medium
     - The rule reads the row and height of the beat in the input register, which travel with the beat.
     - ``test=classes_early_word``, group rows 62 and 63 of the first CTU checked whole
   * - R16
     - The left columns from the column buffer are loaded in rows 0 and 1 of a CTU, before its context. If they stopped with an SAO-only CTU, the bilateral CTU to its right would read stale (0,-2) taps.
     - medium
     - The column buffer's read and left registers are not under the new gates.
     - ``test=classes_mixed``, columns 0 and 1 of each CTU after one of another class
   * - R17
     - Availability kept as shared flags would be stopped with one pair and wrong for another, for example above-left at the first CTU of a picture after a picture of another class.
     - medium
     - Availability is one bit a neighbour, loaded with its set, and held at zero with its sample when the set does not load.
     - ``test=classes_picture_start``
   * - R18
     - A unit that took a group's copy of the write data, such as the line-buffer writer, would write zeros for the next CTU row.
     - medium
     - Only the entries' data pins take the group copies. The line-buffer writer, the column buffer's held chroma and the window take the input register's data.
     - ``test=classes_mixed``, two CTU rows a picture
   * - R19
     - A group gate's enable decoded from the input handshake would leave little of the cycle, and the entries behind two gates launch later into the read multiplexers.
     - low
     - The group and entry enables come from the input register's valid, row and column. Setup, hold and the scan shift are checked on the routed layout.
     - sign-off slack in every mode, and the scan shift through every chain
   * - R20
     - Pair enables without a reset leave the neighbour sets unknown after a core reset, which a four-state simulation would carry to the output.
     - low
     - The pair enables reset to 0 with the lane's context, and a set that never loaded is masked by the class selection.
     - ``test=classes_core_reset`` in the four-state simulator, and the four-state reset check
   * - R21
     - SAO band offset, or CC-SAO with edge classification off, could read a stopped pair if edge use were taken from the loaded sets.
     - low
     - SAO takes band or edge from its context's type, and CC-SAO keeps its direction's pair loaded whenever it is active, edge classification on or off.
     - ``test=classes_mixed``, with CC-SAO edge classification off in one plane of each picture
   * - R22
     - An SRAM gate that is a sink at the registers' leaf time, with a buffer behind it, clocks the macro one gate and one buffer later, about 80 ps at SS. Read data from the macro's flat 218 ps clock-to-output then launch 80 ps later into the CC-SAO low-byte add and the line-buffer read multiplexer, and the 50 ps hold at the macro's inputs is checked against a clock 40 ps later at FF.
     - medium
     - The gate and its ``BUFx6f`` are in place before the tree is built, and the buffer is kept, so the tree balances the macro pin with the registers. In trial g3 the SRAM pins arrived within 325 to 428 ps at SS against a register mean of 389 ps, the worst read path had 32 ps of setup slack, the gates' enables 94 ps, and hold into the macros 82 ps.
     - the flow's slack through the macros' read data and to the gates' enables, and sign-off slack at SS and FF
   * - R23
     - An SRAM gate's enable stuck at 1, the configuration gate's enable stuck at 1, or a macro's chip enable stuck at 1 behind its gate, changes no output, so such a mutant survives every run.
     - low
     - None. A mutant that a proof shows to change no output is replaced, and one left as a survivor is listed with its figure.
     - sign-off's mutant check on the new RTL
   * - R24
     - The clocking notes still said that the SRAM clock pins leave the net and hang on leaf buffers, and the gate table had no row for the SRAMs or the gate of all configuration registers.
     - low
     - The clocking notes describe the new gates and the SRAM buffers.
     - this document set
   * - R25
     - With the readers' control behind its gate, the case ``mutant_reader_running`` (running held at 1 in the branch where no item leaves) is never clocked after a reset, so the reader reads nothing and the line-buffer rule passes: ``check-bench-rules-case`` would fail, and sign-off's mutant on that line would change no output.
     - medium
     - The case would hold ``running`` at 1 through the reset instead. The gate was not taken, so the case stands as it is.
     - ``make check-bench-rules-case``, which passed on the gated RTL with the changed case in r22
   * - R26
     - The clocking notes still listed the stage valids among the ungated flip-flops beside the new gate rows.
     - low
     - None needed, since the gates were not taken.
     - this document set
   * - R27
     - A beat from the lanes while the FIFO is empty. With ``out_valid`` low it loads ``out_data`` whatever ``out_ready`` is. With ``out_valid`` high and ``out_ready`` low it is written at the write pointer, the pointer advances and the count becomes 1. With both high it replaces the beat just taken. The entry at the write pointer is written in every case, but a bypassed beat moves neither pointer nor the count, so that entry is written again before it is read. Nothing failed.
     - none
     - None needed.
     - testbench run ``test=stalls``, bit-exact against the model, and the directed test against release 1.3 with bypassed beats while ``out_valid`` is low, while ``out_ready`` is low and while it is high, with no difference at the ports, in the FIFO head or in the pointers
   * - R28
     - The FIFO holds 11 beats (its depth) behind a shown beat. The credits then leave no window in the lanes, because a window is counted until the cycle after its transfer, so no entry is written. With ``out_ready`` low the head gate is open and the output registers hold their beat. With ``out_ready`` high the head beat loads ``out_data``, the read pointer advances and the count falls to 10. Nothing failed.
     - none
     - None needed.
     - ``test=stalls``, and the directed test with ``out_ready`` held low for 40 to 100 cycles at a time, which fills the FIFO with ``out_ready`` low and with it high, and a core reset with the FIFO full
   * - R29
     - A cycle with ``in_valid``, ``out_ready`` and ``par_valid`` low, the first after the core reset, after the ring reset and after both, at power-up and in mid-picture. ``in_ready``, ``par_ready`` and ``out_valid`` are low in it, because their registers take ``rst_n_early`` and were cleared at the last edge of the reset. ``beat_valid`` and the registers behind the rebuilt position, budget and ``ctu_valid`` leave reset together, so these read 0 and the read selects their reset value. The held parameter word does not load, because ``par_ready`` is low. The ring reset reaches none of the changed registers. Nothing failed.
     - none
     - None needed.
     - the directed test with a stall in the first cycle after the power-up, core, ring and joint resets, which also checks that the three handshakes are low throughout the core reset, and ``test=core_reset``, ``test=ring_reset`` and ``test=both_resets``, whose first cycle after a reset carries an offer or ``out_ready``
   * - R30
     - A parameter word offered while the queue holds one that is not yet taken. ``par_ready`` is low, so the held word does not load and the offer is ignored. The next word can be taken in the cycle after ``param_take``, when ``par_ready`` is high again. An idle cycle with ``par_ready`` high loads the held word from ``par_data`` but does not mark it valid. In commit 6045e27 the held word loads instead from a port register a cycle later, and in commit f691129 that port register and the one of ``par_valid`` load only while ``par_ready`` is high, with ``par_ready`` and ``param_valid`` rebuilt from registers. Both give the same word, ``par_ready`` and ``param_valid`` in every cycle. Nothing failed.
     - none
     - None needed.
     - ``test=stalls`` and ``test=picture_edges``, and the directed test, whose idle cycles drive random ``par_data`` and whose start words wait behind a picture in flight
   * - R31
     - The final beat (h-1, 63) of the CTU with the picture-end flag. The rebuilt ``ctu_valid`` falls in the cycle in which that beat is in the input register, as the register of release 1.3 did, so the next word can be taken from then on. ``out_last`` travels with the beat through the FIFO or the bypass, and ``picture_end`` is raised in the cycle in which the beat is transferred. The next picture's start word waits in the queue until then and until a commit. Nothing failed.
     - none
     - None needed.
     - ``test=picture_edges`` and ``test=configuration``, and the directed test with two pictures back to back, the second start word offered before the first picture ends
   * - R32
     - An ``in_valid`` stall with ``in_ready`` high in mid-row, at column 0 and in the last group row. The read registers now load at every such edge, but the position and read selects stay those of the next beat, and the beat's own edge loads them again. That value is what the region shifts in the next cycle. At column 0 the column buffer's read gives the same row each time, because its entry is written only at column 63. In the last group row ``in_ready`` is low for two cycles after each beat, and for four after the final beat, because the next fill waits for the line-buffer writers' last words. The read registers therefore hold through the two empty shifts. A stall edge can load the outer read registers where the beat's edge does not (when ``bif_on`` changes at the context load), but the region then does not shift those bits in. Nothing failed.
     - none
     - None needed.
     - ``test=stalls``, with such stalls in mid-row, at column 0 and in the last group row, and the directed test, which has the same stalls in CTUs of different filter classes and compares the region's read inputs in every shift that takes them
   * - R33
     - The held beat (``beat_held``) left out, so that ``beat_data`` is the input register ``in_data_q`` in every cycle. Between beats that register takes whatever ``in_data`` carries while ``in_ready`` is high, and only the window's two empty shifts after column 63 of the last group row read ``beat_data`` then. Their samples lie right of the CTU and are never available. In the twelve bench runs ``in_ready`` stayed low from the final beat of each CTU through both empty shifts, so the input register still held that beat at every empty shift (598 of them). The held beat drives no clock-gate enable. Nothing failed.
     - none
     - None needed. The register stays, and the patch is listed as a survivor in Verification (Project scripts).
     - all twelve runs of ``check-bench-rules``, which pass with the patch, and a probe outside the repository that compared ``in_data_q`` with ``beat_held`` and followed ``in_ready`` at every empty shift of those runs
   * - R34
     - A clock gate enabled from the last stage of ``u_core_reset`` or ``u_ring_reset``, at the first edge after the reset ends, now that every gate is an SLVT ``ICGx2`` clocked at a new time against the register that launches its enable. The ``ICGx2`` has the function and pins of the ``ICGx1`` (a latch before the AND, with ``ENA`` and ``SE`` checked against the rising ``CLK``), and all 664 gates of the routed netlist are ``ICGx2_ASAP7_75t_SL``. The last stage of ``u_core_reset`` reaches 90 gate enables, with +114.4 ps of setup at SS and 1.7 GHz and +69.8 ps of hold at FF. The last stage of ``u_ring_reset`` reaches one gate of the ring node, with +127.4 ps of hold at FF. The second stage of ``u_core_reset``, which the three handshake flip-flops take, and the two later stages of ``u_ring_reset_core`` reach no gate. Over all 664 enables the worst setup is +34.8 ps at SS and 1.7 GHz (+113.2 ps at 1.5 GHz), from ``u_sequencer.row_q[0]`` to ``u_window.u_chroma_read_outer_gate``. The worst hold is +30.1 ps at FF (+65.6 ps at SS), where ``sao_active`` of lane 2, below the lane's context gate, enables its SAO gate below the lane gate. Nothing failed.
     - none
     - None needed.
     - sign-off's gating checks in func at SS and FF, and the query of the setup and hold slack at every ``ENA`` pin under ``ilf_func.sdc`` and ``ilf_func_fast.sdc`` at SS and FF, with the paths from the second and last stages of the three reset synchronizers
   * - R35
     - Scan shift at 10 ns with ``scan_en`` at 1. All 664 gates have ``SE`` on ``scan_en``, through 3 to 28 buffers and inverters of its tree with an even number of inversions, so every gated clock runs in shift. The worst shift hold is +15.4 ps at FF (+37.4 ps at SS), on the scan path from ``g_lane[1].u_lane.u_sao.hit_first`` to ``index_first[1]``. The chain ends have +27.3 ps at ``scan_in[2]``, +33.8 ps at ``scan_in[7]`` and +52.9 ps at ``scan_out[6]`` at FF. The shift simulation of the final netlist moved a pattern through all eight chains (30,571 stages) with no wrong bit. Nothing failed.
     - none
     - None needed.
     - ``make scan-sim``, sign-off's hold in shift at FF, and the query of every gate's ``SE`` net back to ``scan_en`` with the hold under ``ilf_shift.sdc`` at SS and FF
   * - R36
     - The port registers of the three streams (63 behind ``in_``, 47 behind ``par_`` and 139 behind ``out_``) against the mean arrival of ``clk``. They lie at -8.2 to +5.8 ps of 264.8 ps at SS, -6.0 to +5.4 ps of 205.9 ps at TT and -4.6 to +5.0 ps of 175.4 ps at FF. The worst is ``u_input.in_data_q[16]``, 8.2 ps ahead at SS, against the bound of 29.4 ps at 1.7 GHz and the release goal of 24.4 ps. The seven registers behind ``scan_out[0:6]``, which sign-off also counts in func, lie within 4.2 ps of the mean at every corner. Nothing failed.
     - none
     - None needed.
     - sign-off's port skew at SS, TT and FF, ``make port-timing`` (``build/ilf/checks/port_timing_*.tsv``, reproduced by a run of the same script), and the query of the ``scan_out`` registers
   * - R37
     - The 16 SRAM clock pins at SS and 1.7 GHz. The six offset tables, the chroma bank and the west luma SRAM have edges of at most 21.5 ps, and luma SRAMs 1 to 4 have 36.1, 40.2, 63.3 and 71.4 ps, against the view's limit of 227 ps. The high phase is 306.6 to 309.1 ps and the low phase 279.2 to 283.0 ps of the 588.24 ps period, and at least 261.0 and 236.2 ps with the early fall against the late rise. The view sets no pulse width and a minimum period of 157 ps. The worst path into a macro has +22.8 ps of setup at SS and +19.5 ps of hold at FF, and the worst out of one +23.5 ps of setup at SS. At TT, though, luma SRAMs 3 and 4 have 60.5 and 68.4 ps, above the 60 ps to which the clocking notes hold every clock pin. Sign-off takes that limit at the registers' clock pins alone, so no check fails, but the notes claim a margin that these two pins do not have.
     - low
     - The clocking notes say that the 60 ps at TT holds the registers' clock pins, and that the SRAM clock pins are held to their view's 227 ps.
     - sign-off's electrical check at every corner, and the query of the slew, phases and macro paths at each SRAM clock pin under ``ilf_func_fast.sdc`` at SS, TT and FF
   * - R38
     - ``ring_clk``, with its 211 registers six (50) or seven (161) cells from the pin behind 28 buffers and 11 gates at one level. Their mean arrival is 188.2 ps at SS, 146.8 ps at TT and 125.4 ps at FF. The ring ports count from the ring register nearest that mean, so the shorter tree moves them only by the spread of early and late arrivals. The inputs keep +103.0 ps of hold at SS and +44.8 ps at FF, the outputs +138.3 ps at FF, and both over 5.2 ns of setup. The crossings and the resets are bounded with ``-ignore_clock_latency`` and do not see the tree. At SS and 1.7 GHz they keep +387.9 ps from ring to core, +439.4 ps from core to ring and +513.1 ps from the reset pins. Inside the ring node the worst hold is +20.1 ps at FF, on a scan path. Nothing failed.
     - none
     - None needed.
     - ``make clock-tree`` (``build/ilf/checks/clock_tree_6_final.txt``), sign-off's setup, hold and crossing checks, and the query of the ring registers' arrivals, the ring ports and the max-delay paths at SS and FF
