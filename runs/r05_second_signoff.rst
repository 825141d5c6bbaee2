==============================
r05: second whole sign-off run
==============================

Commit 62df54e carries the shortened lane stages and the rebuilt grid. Its
flow reached the final layout with the flow's own extracted timing at +4.7 ps
of setup and +4.3 ps of hold. The whole sign-off run took 43 minutes with six
threads, beside other work, and ended in SIGNOFF FAIL with 24 checks passed.
Every failure of r03 that a constraint, the grid or the crossing list caused
is gone: structure, crossings, constrained, exceptions and ir pass, and so do
mutants (27 of 30 over all modules and 17 of 20 in control logic) and
coverage (100% of lines and branches).

Failed, with the report's lines::

    slack   setup/func/SS: -0.001904 ns, par_valid to u_input.u_param_gate.u_icg/ENA; 1 of 63032 endpoints miss
    clocks  slew/func/TT: 67.233 ps (at most 60), u_ring_config.u_config.u_request_sync.first_stage/CLK; 4 of 30442 pins over
    sdc     output_delay/func: scan_out[0] ... [0, 0] ns against the mean clock arrival at SS (max above 0)
    drc     rule/M6.W.2: 769 of 'Max. vertical width of M6 : 640nm' at (88.48, 89.66) ...
    record  runs/signoff.csv has no row for ilf

Causes and fixes:

- The parameter register's clock gate took ``par_valid`` in its enable. A gate
  sees the clock earlier than the registers, so the port budget of 367 ps left
  too little. The gate now opens on the registered ready alone (RTL change in
  commit 818f330).
- The four slow clock pins are the ring request synchronizer's flip-flops,
  which sit on an ungated leaf. The tree is now built to 40 ps at SS in place
  of 50.
- A zero output budget for ``scan_out`` in functional mode is read as none. It
  now takes the loop filter's 300 ps.
- The M6 markers sit at every M5 rail strap under an M8 strap: the stack took
  the strap's full 1.6 um on M6, where the deck allows 0.64 um. The stacks from
  M5 to M8 now hold two rows of cuts.

Figures: 79,335 logic cells, 30,442 registers, 104,842 placed cells, cell
area 18,606 um2, utilization 68.1%, die 163.35 x 326.70 um, wire length
771,932 um, 0 router violations, power 126.0 mW with 103.8 mW of SRAM (an
estimate), static drop 1.64% (11.5 mV) at the worst rail, hold +3.9 ps, clock
latency 338 ps, skew 105 ps, port skew 27 ps.
