=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding was shown
with a failing case. The plan was then fixed as the table says, and no
requirement was eased.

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
     - Each bump is a 16 um pad modelled as source points on the M9 straps under it, with M8 and M9 straps of 1.6 um or more, at most 30 um apart.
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
