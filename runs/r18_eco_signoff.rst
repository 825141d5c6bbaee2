=========================================================
r18: release 1.1, the rounding ECO and both sign-off runs
=========================================================

What ran
========

A clean checkout of commit d234453 into an empty build folder ran
``make signoff SIGNOFF_FLAGS="--record -j 8"``. It built the frozen design
(release 1.0.1's inputs) and the ECO, signed the frozen design off, and ran
the ECO's own checks beside it, in 50 minutes. Two of those checks failed on
a path fault of their own (the bench rules and the four-state reset check
read the ECO's design description from its folder, not from the project's
root), and the failure ended the target before the ECO's sign-off. Commits
fe3e1ae and 3fba1db mended both; the build inputs of the layouts and of
sign-off did not change. The same checkout, brought to 3fba1db, then ran
``make -k -j 3 eco-signoff-run own-checks eco-own-checks THREADS=4
SIGNOFF_FLAGS="--record -j 8"`` in 50 minutes, and ``power-checks`` and
``eco-power-checks`` after it. The memory in use peaked at 23 GB.

Frozen design (``signoff/ilf.toml``)::

    SIGNOFF PASS ilf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=17795 wire_length_um=7.9796e+05 power_mw=133.84
      period_ns=0.66667 setup_slack_ns=0.014247 hold_slack_ns=0.010018

Every figure equals r16's, and the layout's DEF equals r16's byte for byte.

ECO (``signoff/ilf_eco.toml``)::

    PASS  frozen       7 of 7 items passed, 375 s
            note: placement: frozen.except allows 590 changes
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS ilf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=82355 cell_area_um2=17825 wire_length_um=8.0355e+05
      power_mw=134.11 period_ns=0.66667 setup_slack_ns=0.014864 hold_slack_ns=0.010018

Project checks, all passed on both designs: the equivalence proofs (frozen:
final netlist against the RTL; ECO: patched RTL against its synthesis, and
that synthesis against the final netlist with registers paired), scan shift
through the eight chains, floorplan, views, bench rules (12 runs), four-state
reset, SLVT and gated shares, power shares and the port report.

The change
==========

Release 1.1 rounds the bilateral offset half away from zero. The RTL change
is one line of ``ilf_bilateral``: the rounding constant becomes 15 for a
negative sum and 16 otherwise.

Cones. The patched copy's synthesis has 82,371 cells against 81,691: the
synthesis restructured logic well away from the change, and 14,863 of the
64,611 register, clock-gate, macro and port inputs differ in structure. On
65,536 random patterns of the sources, 48 differ in value: bits 12 to 19 of
``lane_out`` (the bilateral offset) in each of the six lanes. Their new cones
hold 668 synthesized gates and 774 nets and read 117 frozen signals; 614
frozen synthesized gates were read by those 48 inputs alone.

The stage. The 668 gates went into the frozen final database beside the old
cones; the 48 D pins were moved onto them, and the 590 cells that then drove
nothing were removed (gates of the old cones and their repair buffers). The
new cells started at the middle of what they connect to; every frozen cell
was locked and held against repair, and so was every net that no new cell
touches. As placed, the new cones missed setup at SS by 360 ps: they came
straight from synthesis, with x1 full adders and a register output at fanout
9. Sizing, buffering and rebuilding within the cones (828 resized, 209
buffers in, 34 out) took them to +38.6 ps before detailed routing; routing
and one round on extracted wires left them at +46.3 ps. No frozen cell moved
or changed size.

One fault was found on the way. The second step of the equivalence proof
failed on lane 0 (8 ``lane_out`` bits) in 6 s: the new cone reused frozen
gate ``_086155_``, equal in structure in both syntheses, which the frozen
flow's repair had turned into its complement. A frozen gate is now reused only
if the frozen final netlist gives it the patched values on the patterns; the
cones gained one gate, and the proof passed.

Before and after
================

Flow extraction for the cone rows (``make eco-timing``, a session a corner),
sign-off for the rest.

.. list-table::
   :header-rows: 1

   * - figure
     - r16 (1.0.1)
     - r18 ECO (1.1)
   * - worst setup into the 48 replaced cones at SS, ps
     - +35.6
     - +46.9
   * - worst hold into the 48 replaced cones at FF, ps
     - +36.2
     - +38.3
   * - setup at SS, func, sign-off, ps
     - +14.2, ``u_window.u_chroma_reader.buffer[161]`` to ``scan_out[5]``,
       output path
     - +14.9, the same path with the same arrival
   * - worst setup into a register at SS, func, ps
     - +16.0, ``par_data[21]`` to ``u_input.param_held[21]``, input path
     - +15.4, the same path
   * - hold at SS, TT, FF, ps
     - +27.8, +16.0, +10.0 (FF: ``u_output.out_data[43]`` to
       ``u_output.out_data[42]``, along a scan chain)
     - +27.8, +16.0, +10.0, the same paths
   * - port skew at SS, ps (at most 33.3)
     - 20.1
     - 20.2
   * - clock latency and skew at SS, ps
     - 368, 48
     - 368, 48
   * - placed cells
     - 93,772
     - 94,109
   * - cell area, um2
     - 17,795
     - 17,825
   * - wire length, um
     - 797,963
     - 803,548
   * - power with the SRAMs (estimate) at the workload, mW
     - 133.8
     - 134.1
   * - static drop, worst rail
     - 2.19%
     - 2.19%
   * - idle and SAO-only shares
     - 12.62%, 46.57%
     - 12.54%, 46.19%
   * - mutants caught, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - bench runs in sign-off, s
     - 40
     - 46 (RTL simulation figure; 59 s in a run on a loaded machine)

The setup figure at SS moved by +0.6 ps because the required time of the
scan output moved with sign-off's reference register, which lies nearest the
mean clock arrival; the data arrive at the same time. The clock tree's cells
and sinks are unchanged (frozen check), but the router rerouted some of its
wires beside the changed nets.

Goals
=====

The ECO's goals (``signoff/ilf_eco.toml``) are bounds derived from the
synthesized cones, all met:

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - derivation
     - r18
   * - cells_added
     - 1,000
     - 668 new gates of the cones, with half as many again for the buffers and
       splits that repair adds to gates placed without it
     - 927
   * - cells_removed
     - 768
     - 614 frozen gates read by the changed inputs alone, with the quarter more
       that the frozen flow's repair gave the whole design (63,305 placed
       gates from 50,561 synthesized, registers and SRAMs aside)
     - 590
   * - cells_moved
     - 0
     - every frozen cell is locked
     - 0
   * - cells_resized
     - 0
     - every frozen cell is held
     - 0
   * - nets_rerouted
     - 2,211
     - 939 nets that the cones touch (774 new, 117 frozen signals read, 48 old
       D nets), twice over for the neighbours that the router moves, and one
       for each of up to 333 repair buffers
     - 1,917

The first bounds were set from the first ECO build, whose figures (935
added, 589 removed, 1,925 rerouted) differ only by the reuse fault above.

Tests of the change
===================

- The patched testbench passed its twelve runs in sign-off on the patched RTL
  and on the ECO's netlist (gate simulation). The directed rounding check in
  the ``classes`` run reported 21 products reached in each of the six lanes,
  ``|p|`` up to 1,740 and 78 mirror pairs.
- On the frozen RTL, run once in a scratch copy with sign-off's simulator
  flags: ``classes_rounding`` alone gave 98 failures (8,120 of 8,192 beats
  matched, 54 of 78 mirror pairs equal), the first at picture 0, CTU (0, 0),
  group (1, 24); the whole ``classes`` run gave 4,306 failures.
- The model's test passed 4,562 checks; with the old rounding in a copy of
  the model it failed 6 (for example ``round -16: got 0 want -1``).
- Mutants on the patched RTL in the ECO's configuration: 27 of 30 and 18 of
  20, the same five survivors as in 1.0.1, none in the rounding
  (``ilf_lane`` lines 45 and 69, ``ilf_sync`` line 10, ``ilf_linebuf_reader``
  lines 116 and 118).
- ``eco-equiv-case`` made one XOR of the new cones an XNOR; the paired proof
  found the difference at ``g_lane[1].u_lane.lane_out[17]``.

Release bars (r19)
==================

A clean checkout of commit 2df51b8 (r18's build inputs with the documents and
this record) into an empty build folder ran ``make final gds views
eco-views`` (8 minutes) and then ``signoff run --release -j 8`` on the ECO
(49 minutes) and on the frozen design (51 minutes). The ECO's layout came out
equal to r18's byte for byte, and both record checks compared the run with
the committed ``runs/signoff.csv``::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ilf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ilf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks were not repeated in r19; their results on the same
layouts are those of r18.

Not run
=======

- The frozen-RTL run of the patched bench is not a make target; it was made
  once, as recorded above.
- ``make signoff`` as one command on the final commit: r18 ran it in two parts
  around the fix of the two check scripts and of the target's phases.
