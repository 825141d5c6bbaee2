==================================
r03: first routed design, sign-off
==================================

Commit 375bdda was built from a clean build folder through every stage to GDS
with eight threads: synthesis 11 s, floorplan 4 s, placement 31 s, clock tree
42 s, routing 43 s, ECO 12 s and finishing 22 s, at most 3.1 GB. The router
left no DRC marker. The flow's own timing after extraction read -2.4 ps of
setup and +3.5 ps of hold at SS and FF. The whole sign-off run on it took 33
minutes with six threads and ended in SIGNOFF FAIL, with 19 checks passed.

Passed: lock, design, bench, coverage (100% of lines and branches), gatesim,
size (77,106 logic cells; the limits of that time planned 160,000, and they
now plan 80,000, at most 120,000), equiv, rtl, placement, macros, grid,
routing, lvs, power, parasitics, corners, electrical, sdc and goals
(``bench_ctu_cycles`` 4,227, ``bench_latency_cycles`` 10).

Failed, with the report's lines::

    structure   unread_input: 23 unread inputs ... par_data[0], par_data[1], par_data[2], par_data[44] ...
    crossings   unlisted/func: 17 crossings with no [[crossing]] entry: u_ring_config.u_config.response_data[9] ...
    slack       setup/func/SS: -0.006256 ns, par_valid to u_input.u_param_gate.u_icg/ENA
                hold/shift/SS: -0.045681 ns, scan_in[2] to u_window.u_chroma_store.g_entry[55].stack[24]/SI
    clocks      slew/func/TT: 68.797 ps (at most 60), g_lane[3].u_lane.u_ccsao.read_second/CLK; 2 of 30112 pins over
    constrained output_delay/func: 8 outputs have no set_output_delay: scan_out[0] ...
    exceptions  1 of 10 exceptions match no path in any mode: set_false_path at constraints/ilf.sdc:83
    ir          drop/VDD: 154.78 % (at most 3) at u_linebuf.u_chroma_bank.g_sram[4]
    drc         rule/M7.W.2: 3064 markers; rule/V6.S.1-2-3: 68290 markers, in the grid's via arrays
    mutants     all: 70 % (at least 85), 21 of 30 caught
    record      runs/signoff.csv has no row for ilf

Causes and fixes, each in a later commit:

- The unread inputs are the parameter word's reserved bits and the three QP
  bits below the band. They are listed as allowed, with that reason.
- The crossing list lacked the request direction and the read data, which are
  held like the address. A shift-mode reset entry matched nothing because
  sign-off does not search shift, and was dropped.
- The flow's constraints left the scan chain ends untimed, so nothing padded
  their hold. They now carry the shift mode's minimum delays in the flow.
- ``scan_out`` had a false path in functional mode that matched no path and
  left the outputs unconstrained. It now has a zero output delay.
- Two clock pins shared a leaf with a CC-SAO SRAM's clock pin, which had been
  hung on the tree after it was built. The tree now has a 50 ps transition
  limit and its nets are repaired after the SRAM pins join.
- The drop came from the grid that r02 described: every SRAM VDD pin floated.
  The grid was rebuilt (see r04). The DRC markers lie in the old grid's via
  arrays.
- The mutant survivors get better tests; the draw and the design stay as
  they are.

Other figures of this run: 101,038 placed cells with 17,000 hold buffers,
most of them on scan links between flops under different row-storage clock
gates, cell area 18,205 um2, utilization 67.7%, wire length 786,707 um, clock
latency 330 ps, skew 85 ps, port skew 27 ps, power 125.4 mW of which 103.8 mW
are the SRAMs' (an estimate from their typical-only views and the specified
3.0 and 1.2 mW).
