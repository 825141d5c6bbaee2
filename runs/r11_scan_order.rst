=====================================
r11: scan chains ordered by clock net
=====================================

The layout of r08 carried 12,111 hold buffers among its 100,149 cells. Of
these, 10,747 sat on scan links whose two flip-flops hang under different
clock gates, and 31 on the links from the scan ports. The chains were stitched
by location alone, and a row of the window stores holds the same bit of all
64 entries side by side, so 23,781 of the 30,435 links between flip-flops
changed gate. Links within one gate took no buffer at all. The cause is the
5% derate on the part of the clock path that two flip-flops do not share. On
a link between the lane gates of two lanes the timer gave back 15.9 ps of
reconvergence pessimism, against 28.0 ps on a link within one gate, and with
the 8 ps hold uncertainty and the 10 ps repair margin about four in ten such
links were padded, even where the two branches arrived within 4 ps of each
other.

The stitch now orders each chain by the clock net above the flip-flops' clock
pins (traced through buffers and inverters), so it follows the netlist and
not instance names. A net is split where a gap of more than 40 um parts its
flip-flops. The pieces are sorted by x into seven strips of equal length, and a net
is cut only where it straddles two strips. Within a strip the pieces go in
bands up and back down as before, and each piece is walked from the flip-flop
nearest the end of the last one, nearest flip-flop next, then shortened by
reversing stretches and moving stray flip-flops beside a neighbour. Each chain
still ends on the lightly loaded flip-flop nearest its port.

The layout was built from the synthesized netlist and floorplan of the same
commit with four threads, and was repeated with the same result bit for bit.
Sign-off ran with ``--only slack,electrical``::

    scan stitch: 31 synchronizer segments kept in order, 86435 um of chain wire, 99 links over 40 um, 647 changes of clock net, order in build/ilf/scan_chains.txt
    eco: extracted setup slack 26.3 ps, hold slack 3.8 ps, 0 pins over 300 ps
    figures: period_ns=0.66667 setup_slack_ns=0.027172 hold_slack_ns=0.002288
    SCAN SHIFT PASS: 8 chains

.. list-table::
   :header-rows: 1

   * - figure
     - r08 order
     - clock-net order
   * - hold buffers
     - 12,111
     - 2,020
   * - of them on scan links (hops, ports, within a gate)
     - 10,778 (10,747, 31, 0)
     - 422 (371, 39, 12)
   * - of them on functional paths
     - 1,333
     - 1,598
   * - placed cells
     - 100,149
     - 90,125
   * - changes of clock net along the chains
     - 23,781
     - 647
   * - chain lengths
     - 6 x 4,319, 4,318; 211
     - 4,318, 6 x 4,319; 211
   * - chain wire at the stitch, and as placed, um
     - 37,850, 40,422
     - 86,435, 77,766
   * - links over 50 um as placed, longest, um
     - 11, 183
     - 69, 181
   * - setup slack, flow's extracted report, ps
     - +26.4
     - +26.3
   * - hold slack, flow's extracted report, ps
     - +4.9
     - +3.9
   * - setup slack at SS, sign-off, ps
     - +21.5
     - +27.2
   * - hold slack at FF, TT, SS, sign-off, ps
     - +3.9, +16.7, +24.5
     - +2.3, +9.7, +16.4
   * - hold ends at FF under 10 ps, sign-off
     - 120
     - 6
   * - router violations
     - 0
     - 0
   * - scan shift
     - 8 chains pass
     - 8 chains pass

The worst hold at FF fell from +3.9 ps to +2.3 ps. It is an input path,
``par_data[18]`` to ``u_input.param_held[18]``, whose budget is taken from a
reference register that the clock reaches at 187 ps while the branch of
``u_input.u_param_gate`` arrives at 217 ps. The scan order does not reach this
path, but it moves the placement and so the tree. The functional hold buffers
rose by 265 for the same reason, most at the D pins of the region lanes and
the window column. Two other draws of the stitch gave flow setup slacks of
+12.8 ps (bands within each net, 1,694 hold buffers) and -0.01 ps (a reach of
20 um, 2,247 hold buffers), so setup and hold near the ends move by more than
10 ps from one placement to the next, and the figures above are one draw.

The chains carry about twice the wire, and 69 links run over 50 um, about
half of them within the spread entries of the two row stores.
The remaining hops each lose the same pessimism. The tree stage was left
alone: the mean arrivals of sibling gates (the 64 entries of a store, the six
lanes) lie within 8 ps of each other at FF, and the loss comes from the length
of the path below the split, not from the skew. Not run
on this layout: the whole sign-off, equivalence, power and the project's
other checks, except ``check-floorplan``, which passed.

On the closure commit, with the gated window unit and the grid of r12, the
same stitch left 2,184 hold buffers, and sign-off read +7.1 ps of hold at FF.
