=========================
Juliett-ILF specification
=========================

Juliett-ILF is the in-loop offset stage between the deblocking filter and the
adaptive loop filter of an 8K decoder. Every deblocked 10-bit 4:2:0 sample
receives three offsets, a bilateral offset, an SAO offset and a CC-SAO offset,
which are added at full precision and clipped once to 0-1023. All three filters
read the deblocked samples, never each other's results.

The block is one flat macro on a 1.5 GHz core clock (``clk``) with a 100 MHz
configuration ring (``ring_clk``) that is asynchronous to it. The chip's fast
bin runs the same macro with ``clk`` at 1.7 GHz (588.24 ps), at the same
corner, derates and uncertainties. Both speed grades have the same function,
pins, outline, latency and cycles per CTU, and the stream port budgets are
the same in picoseconds at both. Ports, field
layouts and the register map are given in the Interface page. This page gives the
function that the reference model implements and the testbench checks, bit for
bit.

Samples, groups and CTUs
========================

A picture is W luma samples wide and H luma rows high. W is a multiple of 128
from 128 to 7,680, and H a multiple of 8 from 8 to 4,320. Chroma is 4:2:0, so
the Cb and Cr planes are W/2 by H/2.

A group is a 2x2 block of luma samples with its co-located Cb and Cr sample.
Group (r, c) of a CTU holds luma rows 2r and 2r+1, luma columns 2c and 2c+1,
and chroma sample (r, c) of each chroma plane, counted from the CTU's top-left
corner. One input beat carries one group.

A CTU is 128x128 luma samples, that is 64 group columns by ``h`` group rows,
where ``h`` is 64 except in the last CTU row of a picture whose height is not a
multiple of 128. There ``h`` is (H mod 128) / 2, a multiple of 4 from 4 to 60.

Pictures are sent CTU by CTU in raster order. The beats of a CTU are sent in
raster order of its groups, row 0 first, column 0 first. Each CTU is preceded
by its parameter word (see the Interface page), which gives the CTU column (0 to
59), ``h``, the QP, the nine filter enables, the parameter-set selections and
the first-row, first-column, picture-start and picture-end flags. The word
has no CTU row, which follows from the flags: the CTU row starts at 0 with the
first-row flag and advances at each word with the first-column flag.

Availability
============

Every filter reads neighbours of a sample in its own plane. Positions below are
(row, column) offsets in that plane. A neighbour is available when it lies

- inside the current CTU, or
- in the two rows above the CTU, unless the CTU has the first-row flag, or
- in the two columns left of the CTU, unless the CTU has the first-column flag,
- and, above and to the left at once, unless either flag is set.

Neighbours right of the CTU or below its last row are never available, even
where the picture continues. This is the boundary rule. It makes every CTU
depend only on CTUs above and to the left of it, which the line buffer and the
column buffer hold.

In the rules below, ``x`` is the deblocked sample being filtered and ``n`` a
deblocked neighbour. ``sgn(v)`` is -1, 0 or +1. ``>>`` is an arithmetic shift
right, which rounds towards minus infinity.

Bilateral offset
================

The bilateral filter uses the twelve neighbours of a 5x5 diamond, in three
classes:

===== ============================================ ======
class positions                                     D[k]
===== ============================================ ======
0     (-1, 0), (0, -1), (0, +1), (+1, 0)            16
1     (-1, -1), (-1, +1), (+1, -1), (+1, +1)        11
2     (-2, 0), (0, -2), (0, +2), (+2, 0)            8
===== ============================================ ======

The weight table is indexed by class ``k``, QP band ``b`` = QP >> 3 (QP is the
6-bit field of the parameter word) and difference index ``a``::

    W[k][b][a] = (G[a] * S[b] * D[k] + 128) >> 8

with

====== =================================================================
G[a]   0, 8, 12, 13, 12, 10, 8, 6, 5, 4, 3, 2, 1, 1, 0, 0  (a = 0 to 15)
S[b]   4, 6, 8, 10, 12, 14, 16, 16  (b = 0 to 7)
====== =================================================================

so every weight lies in 0 to 13. For each available neighbour::

    d    = n - x
    a    = min((|d| + 4) >> 3, 15)
    term = sgn(d) * W[k][b][a]

An unavailable neighbour gives a term of 0. The offset is ::

    sum = sum of the twelve terms              (-156 to 156)
    p   = sum * strength
    bif = sgn(p) * ((|p| + 16) >> 5)           (-73 to 73)

which rounds half away from zero, so that a neighbourhood and its mirror image
(every difference negated) get offsets of equal size and opposite sign. It
equals ``(p + 15) >> 5`` for negative ``p`` and ``(p + 16) >> 5`` otherwise.
``strength`` (0 to 15) is the component's field of the bilateral
strength register. When the CTU's bilateral enable for the component is 0,
``bif`` is 0.

Releases 1.0 and 1.0.1 round half towards plus infinity, ``bif = (p + 16) >>
5`` for every ``p``, so that ``p = -16`` gives 0 where ``p = +16`` gives +1.
Release 1.1 uses the rule above. The two differ only where ``p`` is negative
and a multiple of 32 plus 16 (-16, -48, -80 and so on), by one.

SAO offset
==========

The CTU's SAO selection for the component picks one of the component's four
SAO parameter sets. A set holds a type, an edge class, a band position and four
signed offsets ``o[0]`` to ``o[3]`` (-32 to 31).

Edge type. The edge class picks two neighbours ``p`` and ``q``:

===== ================ =====================
class direction        neighbours
===== ================ =====================
0     horizontal       (0, -1), (0, +1)
1     vertical         (-1, 0), (+1, 0)
2     135 degrees      (-1, -1), (+1, +1)
3     45 degrees       (-1, +1), (+1, -1)
===== ================ =====================

If either is unavailable the offset is 0. Otherwise ``s = sgn(x - p) +
sgn(x - q)`` selects ``o[0]`` for -2, ``o[1]`` for -1, 0 for 0, ``o[2]`` for
+1 and ``o[3]`` for +2.

Band type. ``i = ((x >> 5) - band_position) mod 32``. The offset is ``o[i]``
for ``i`` below 4, else 0.

Types 0 and 3 give 0, as does a CTU whose SAO enable for the component is 0.

CC-SAO offset
=============

Each component has a classifier register with ``ybits``, ``cbits`` and
``rbits`` (0 to 3 each), an edge enable, an edge direction (the four classes of
the SAO table) and a threshold ``th`` (0 to 15).

The co-located samples of a luma sample are the sample itself and the Cb and Cr
samples of its group. Those of a chroma sample are the top-left luma sample of
its group, 2r and 2c, and the group's Cb and Cr samples. With ``Y``, ``Cb`` and
``Cr`` the co-located deblocked samples::

    band_y  = Y  >> (10 - ybits)
    band_cb = Cb >> (10 - cbits)
    band_cr = Cr >> (10 - rbits)

With the edge enable set, the two neighbours ``p`` and ``q`` of the direction
are read in the component's own plane. If either is unavailable the CC-SAO
offset is 0. Otherwise ::

    t(v) = +1 if v > th, -1 if v < -th, else 0
    e    = min(t(x - p) + t(x - q) + 2, 3)

and ``ebits`` is 2. With the edge enable clear, ``e`` is 0 and ``ebits`` is 0.

The class is the concatenation ``{band_y, band_cb, band_cr, e}`` with the
widths ``ybits``, ``cbits``, ``rbits`` and ``ebits``, the edge class in the
least significant bits, reduced to its low 8 bits. It addresses the
component's offset table, whose 32-bit entries hold four signed 8-bit offsets,
set 0 in bits 7:0 to set 3 in bits 31:24. The CTU's CC-SAO set selection for
the component picks the offset. When the CTU's CC-SAO enable for the component
is 0, the offset is 0.

Merge and clip
==============

The output sample is::

    out = min(max(x + bif + sao + ccsao, 0), 1023)

The sum needs 12 bits with sign. No intermediate result is rounded or clipped.

Output order
============

The output beat of group (r, c) carries its six filtered samples in the layout
of an input beat. A group's output depends on input groups up to (r+2, c), so
its window is complete when that beat arrives. Input beat (r, c) completes:

- no window, for r = 0 and r = 1;
- window (r-2, c), for 2 <= r <= h-2;
- windows (h-3, c), (h-2, c-1) and (h-1, c-2), in that order and where the
  column is not negative, for r = h-1;
- and, at the final beat (h-1, 63), the three windows above followed by
  (h-2, 63), (h-1, 62) and (h-1, 63).

Output beats leave in exactly this order, 64h beats a CTU. The order is the
same for a full and a short CTU.

Pictures, configuration and commit
==================================

The configuration registers and the CC-SAO offset tables (see
the Interface page) are written over the ring only between pictures. A picture
starts when the core takes the parameter word that has the picture-start flag
from its parameter queue, and ends when the last output beat of the CTU whose
word has the picture-end flag is transferred. While a picture is in flight the
core refuses every write. A write is applied or refused by the core in one
cycle, from its own state in that cycle, and the ring response says which.

The core takes a word with the picture-start flag only when a commit (a write
of 1 to bit 0 of the control register) has been accepted since the previous
picture ended, or since the core reset. Taking the word clears that state, so
every picture needs its own commit. A commit is refused until each of the three
offset tables (Y, Cb and Cr) has received at least one write since the core
reset. A picture uses the registers and tables as they stand when it starts.

A parameter word with the picture-start flag that arrives while a picture is in
flight waits in the queue until that picture has ended and a commit has been
written.

Every picture ends with a word that has the picture-end flag, whether its last
CTU row is full or short. The core never infers the end from a pause between
CTUs, so a write during such a pause is refused. Outside a picture, and once
the picture-end word of the picture in flight has been taken, the core takes
only a word with the picture-start flag. Any other word waits in the queue, and
the parameter stream stops until a core reset. A word is never discarded,
because the beats of its CTU could not be told from those of the CTU before.

Throughput and latency
======================

With input always valid and output always ready, the block accepts one beat
per cycle, except in the last group row of each CTU, where it accepts at most
one beat every third cycle so that the three windows of each beat keep pace.
The first beat of a CTU is accepted only after its parameter word has been
taken. The figure ``ctu_cycles`` is the largest number of cycles between the
first accepted beats of two consecutive full CTUs of one picture. It is at most
4,300, which leaves two thirds of the cycles busy at 8K and 120 pictures a
second. Back-pressure on ``out_ready`` stops the input through the output
FIFO's credits, and no beat is lost or repeated.

The figure ``latency_cycles`` is measured with ``out_ready`` high. For each
output beat it is the number of cycles from the cycle after the input beat that
completes its window was accepted (when that beat sits in the input register)
to the first cycle in which ``out_valid`` shows the output beat. Its largest
value is at most 10, the final beat of a CTU included.

The same limit holds after back-pressure, for every output beat for which
``out_ready`` was high from the cycle in which its completing beat was accepted
until the beat is shown. Beats that a stall delays are queued behind the output
register, and a queue that persisted at full input rate would add its length to
every later window. The input therefore takes a beat only while the windows
accepted but not yet transferred, including those of the new beat, number at
most 12, a window transferred at the same edge included. That count bounds the
queue and the latency. The queue drains in the first two group rows of the next
CTU, which complete no window.

Input and read registers
========================

The input register takes ``in_data`` in every cycle in which ``in_ready`` is
high, whether a beat is offered or not. The window's read registers, which
take the stored rows that the next beat reads, load in exactly those cycles
and hold in every other.

While no beat is marked valid in the input register, which may then hold data
that was never taken, the held beat (``beat_held``) gives the window the last
beat taken. Only the window's two empty shifts after column 63 of the last
group row read it, and the samples that they take lie right of the CTU and are
never available, so no output depends on it.

Resets
======

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Both are active low
and are sampled on rising edges of their own clock. Each is held low for at
least 5 cycles of ``ring_clk`` (50 ns, which is 75 cycles of ``clk``), with
both clocks running. The core sees the ring reset through a synchronizer of
its own. The ring node needs no copy of the core reset, because the core answers
every request during its reset as refused.

Core reset alone empties the input register, the parameter queue, the lanes,
the output register and FIFO, and the CTU and picture state. It clears every
configuration register to 0, the commit and the table-written state, so the
tables and registers must be written again and a commit is needed before the
next picture. The contents of the offset tables and line buffer are undefined
afterwards. A picture in flight is abandoned, and its remaining output beats
are lost. The next parameter word must have the picture-start flag, so the parser and
the deblocking stage are reset with the block and restart at a picture start.
A word without the flag waits, as described above. While the
core is in reset, ``in_ready``, ``par_ready`` and ``out_valid`` are low and the
ring node answers every request for the core as refused.

Ring reset alone empties the ring node, its busy spacing included, and its
side of the crossing, so the first request after it is never busy.
``ring_out_valid`` is low while it lasts. The core goes on filtering, and
returns its side of the crossing to idle. A write whose request had reached the
core is applied, and any other is not. Its response is lost in either case.

Each reset passes a three-stage synchronizer of its own clock, so it takes
effect at the third rising edge that samples it low and ends at the third
rising edge that samples it high. "In reset" above means between those edges.
The ring node acts on flits from the fourth rising ``ring_clk`` edge that
samples ``ring_rst_n`` high, and ignores flits at the first three. It takes
the first valid flit from the fourth edge on as a header, so no packet may
straddle that edge. A packet whose header fell on an ignored edge would be
read from its address flit, which can look like a request for node 5.

Memories
========

The line buffer holds the two deblocked luma rows and the two deblocked chroma
rows of each plane above the current CTU row: 2,560 luma bits and 2,560 chroma
bits for each of the 60 CTU columns, in ten 256x128 single-port SRAMs, a luma
bank and a chroma bank of five. CTU column ``c`` uses SRAM ``c / 12`` of each
bank at words ``20 * (c mod 12)`` to ``20 * (c mod 12) + 19``. Luma is packed
in the order of the bottom group row, 40 bits a beat, and chroma row by row,
20 bits (Cb, then Cr) a beat, so reads and writes are sequential. A CTU reads
the 40 words of its column for its top rows long before it overwrites them with
its own bottom rows, so reads and writes never meet on one address. The
above-left neighbours come from a copy that the CTU to the left saved when it
read its own words.

Each CTU makes the accesses below to SRAM ``c / 12`` of each bank, where ``c``
is the CTU column of its parameter word and ``b`` is ``20 * (c mod 12)``. Each
word is accessed once, in ascending order, and the reads come before the
writes.

======= =========================== ====================================================
access  words, in each bank         when
======= =========================== ====================================================
read    ``b`` to ``b + 19``         after the CTU's parameter word is taken and the writes
                                    of the CTU before it are made, and before its beat
                                    (1, 62) is accepted, except with the first-row flag,
                                    where there is no read
write   ``b`` to ``b + 19``         luma while group row ``h - 1`` is accepted, chroma
                                    while rows ``h - 2`` and ``h - 1`` are, the last word
                                    within 8 cycles of the final beat
======= =========================== ====================================================

A CTU of the last CTU row writes its words like any other. The other eight
SRAMs see no access during the CTU, and no SRAM is accessed between the last
write of one CTU and the first access of the next. A core reset stops the
accesses of the CTU in flight, whose last access can come at the rising edge
after the one at which the reset takes effect, so that CTU makes only the first
accesses of its list. After that no SRAM is accessed until the first CTU whose
parameter word is taken after the reset.

The CC-SAO offset tables are six 256x32 single-port SRAMs: four copies of the
luma table, so that every luma lane reads one each cycle, and one each for Cb
and Cr. The four luma copies are written together.
