=========
Interface
=========

This page gives everything that can be seen at the ports of ``ilf``: the
streams, the parameter word, the ring packets and the registers, and the
outcome wherever two requests can meet. The function behind them is in
the specification.

Ports
=====

====================== ===== ===== ====== ==========================================
port                   dir   width edge   function
====================== ===== ===== ====== ==========================================
``clk``                in    1     west   core clock, 1.5 or 1.7 GHz
``rst_n``              in    1     west   core reset, active low
``in_valid``           in    1     west   input beat offered
``in_ready``           out   1     west   input beat taken when valid and ready
``in_data``            in    60    west   deblocked group
``par_valid``          in    1     west   parameter word offered
``par_ready``          out   1     west   parameter word taken when valid and ready
``par_data``           in    64    west   parameter word
``out_valid``          out   1     west   output beat offered
``out_ready``          in    1     west   output beat taken when valid and ready
``out_data``           out   60    west   filtered group
``ring_clk``           in    1     south  ring clock, 100 MHz, asynchronous to clk
``ring_rst_n``         in    1     south  ring reset, active low
``ring_in_valid``      in    1     south  ring flit present
``ring_in_data``       in    16    south  ring flit
``ring_out_valid``     out   1     south  ring flit present
``ring_out_data``      out   16    south  ring flit
``scan_en``            in    1     south  scan shift enable, 0 in functional mode
``scan_in``            in    8     south  scan chain inputs
``scan_out``           out   8     south  scan chain outputs
====================== ===== ===== ====== ==========================================

The west edge carries, from north to south, the ``in_`` group, ``clk`` and
``rst_n``, the ``par_`` group and the ``out_`` group, in the order of
``constraints/pin_order.txt``. That order is frozen with the RTL.

Streams
=======

A transfer takes place on a rising ``clk`` edge at which valid and ready are
both high. ``in_ready`` and ``out_valid`` come straight from registers, and
``par_ready`` from two levels of logic on registers beside its pin. None of them depends
on the same cycle's ``in_valid``, ``par_valid`` or ``out_ready``.
Once ``out_valid`` is high it stays high, with ``out_data`` unchanged, until the
beat is taken. The block does not require an offered input to be held.

Input and output beat
---------------------

====== =========================================
bits   sample of group (r, c)
====== =========================================
9:0    luma (2r, 2c)
19:10  luma (2r, 2c+1)
29:20  luma (2r+1, 2c)
39:30  luma (2r+1, 2c+1)
49:40  Cb (r, c)
59:50  Cr (r, c)
====== =========================================

Output beats carry the filtered samples in the same layout, in the order given
in the specification.

Parameter word
--------------

====== ================ =====================================================
bits   field            meaning
====== ================ =====================================================
5:0    ``qp``           QP of the CTU, 0 to 63
6      ``bif_y``        bilateral enable, luma
7      ``bif_cb``       bilateral enable, Cb
8      ``bif_cr``       bilateral enable, Cr
9      ``sao_y``        SAO enable, luma
10     ``sao_cb``       SAO enable, Cb
11     ``sao_cr``       SAO enable, Cr
12     ``ccsao_y``      CC-SAO enable, luma
13     ``ccsao_cb``     CC-SAO enable, Cb
14     ``ccsao_cr``     CC-SAO enable, Cr
16:15  ``sao_set_y``    SAO parameter set, luma
18:17  ``sao_set_cb``   SAO parameter set, Cb
20:19  ``sao_set_cr``   SAO parameter set, Cr
22:21  ``ccsao_set_y``  CC-SAO offset set, luma
24:23  ``ccsao_set_cb`` CC-SAO offset set, Cb
26:25  ``ccsao_set_cr`` CC-SAO offset set, Cr
32:27  ``ctu_col``      CTU column, 0 to 59, which selects line-buffer words
39:33  ``ctu_rows``     group rows of the CTU, ``h``: 4, 8, ... 64
40     ``first_row``    CTU row 0: nothing above is available
41     ``first_col``    CTU column 0: nothing to the left is available
42     ``pic_start``    first CTU of a picture
43     ``pic_end``      last CTU of a picture
63:44  reserved         ignored
====== ================ =====================================================

A CTU column above 59, or a ``ctu_rows`` that is not a multiple of 4 from 4 to
64, is not allowed, and the output is then unspecified. The words of one
picture have consecutive CTU columns in raster order, with ``first_col`` set
exactly at column 0 and ``first_row`` exactly in the first CTU row.

Ring
====

The ring is a chain of nodes on ``ring_clk``. Each flit is 16 bits, present
when ``ring_in_valid`` is high. A packet is three flits on consecutive cycles:
a header, an address and a data flit. The node takes the first valid flit
after a cycle without one as a header, and reads a run of valid flits as
packets of three. A run that ends inside a packet leaves an incomplete packet,
which is no request, gets no answer and does not count for the busy spacing.

====== ============ ============================================================
bits   field        meaning
====== ============ ============================================================
15:14  ``type``     01 write request, 10 read request, 11 response, 00 reserved
13:10  ``node``     node number; this block is node 5
9:8    ``status``   in a response: 00 done, 01 refused, 10 unmapped, 11 busy
7:0    ``tag``      returned unchanged in the response
====== ============ ============================================================

Every flit leaves ``ring_out`` exactly 8 ``ring_clk`` cycles after it arrived at
``ring_in``, so the node never needs a gap in the traffic. A complete request
packet for node 5 is replaced, in the same three cycles, by its response.
Everything else passes unchanged: packets for other nodes, responses, reserved
types and incomplete packets.

The response header has type 11, node 5, the status and the request's tag. Its
address flit repeats the request's address. Its data flit is the register value
for a read answered done, 0 for any other read, and the request's data for a
write.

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

A busy request is answered by the node alone and has no effect. Every other
request crosses to the core as one four-phase request and acknowledge, and the
core decides it in one cycle.

The ring has no ready signal, because every flit moves on each cycle. Flow
control is the busy status, so a controller that sends requests back to back
(the 1,536 offset-table writes of a picture, two halves for each of 768
entries, for example) loses none of them. It sends each request answered busy
again, and keeps 10 cycles between the headers of requests for node 5 to avoid
the retries. Because a table entry is built from a low half and the high half
written after it, a controller that sends table writes closer than that
resends, in order, every table write from the low half of the entry whose
write was first answered busy. It sends the commit only once every earlier
request has been answered done. A request that arrives during a ring reset, or
at the first three edges after it, is ignored and gets no response, so the
controller sends it again after its own time-out. A commit is not idempotent,
so a controller reads the status register before it sends again a commit whose
response a ring reset lost. Bit 0 or bit 1 set shows that it was applied.
Neither set shows that it was not applied, or that its picture has already
ended, which the status register cannot tell apart.

Timing
======

The port budgets are the external delays of the neighbouring blocks, counted
from the mean clock arrival at the block's registers. They are register and
wire delays outside the block and do not shrink with the clock, so both speed
grades have the same budgets in picoseconds and the fast grade leaves less
time inside the block. The minimum delay is 0 on every port.

======================================= ===== ============= ============= =============
ports                                   dir   delay (max)   inside at     inside at
                                                            1.5 GHz       1.7 GHz
======================================= ===== ============= ============= =============
``clk`` period                          in                  666.67 ps     588.24 ps
``in_valid``, ``in_data``               in    267 ps        379.67 ps     301.24 ps
``in_ready``                            out   267 ps        379.67 ps     301.24 ps
``par_valid``, ``par_data``             in    367 ps        279.67 ps     201.24 ps
``par_ready``                           out   367 ps        279.67 ps     201.24 ps
``out_valid``, ``out_data``             out   300 ps        346.67 ps     268.24 ps
``out_ready``                           in    300 ps        346.67 ps     268.24 ps
``ring_in_valid``, ``ring_in_data``     in    4,000 ps      5,980 ps      5,980 ps
``ring_out_valid``, ``ring_out_data``   out   4,000 ps      5,980 ps      5,980 ps
======================================= ===== ============= ============= =============

The time inside is the period less the external delay and the 20 ps setup
uncertainty. The ring ports keep the 10 ns ``ring_clk`` at both grades.

Registers
=========

Addresses and data are 16 bits. Every register resets to 0. Bits not listed read
as 0 and are ignored on write.

=============================== ===== ======================================================
address                         kind  content
=============================== ===== ======================================================
0x0000 control                  W     bit 0: 1 commits the configuration
0x0001 status                   R     bit 0 committed, bit 1 picture in flight, bit 2, 3
                                      and 4: Y, Cb and Cr offset table written since reset
0x0010 bilateral strength       RW    3:0 luma, 7:4 Cb, 11:8 Cr
0x0100 + 16 m + 4 s + 0         RW    SAO set ``s`` of component ``m``: 1:0 type
                                      (0 off, 1 band, 2 edge, 3 off), 3:2 edge class,
                                      8:4 band position
0x0100 + 16 m + 4 s + 1         RW    5:0 ``o[0]``, 13:8 ``o[1]``, two's complement
0x0100 + 16 m + 4 s + 2         RW    5:0 ``o[2]``, 13:8 ``o[3]``
0x0200 + m                      RW    CC-SAO classifier of component ``m``: 1:0 ybits,
                                      3:2 cbits, 5:4 rbits, 6 edge enable, 8:7 direction,
                                      12:9 threshold
0x8000 + 512 m + 2 i + 0        W     low half (sets 0 and 1) of entry ``i`` of table ``m``
0x8000 + 512 m + 2 i + 1        W     high half (sets 2 and 3) of entry ``i``, which writes
                                      the whole entry with the last low half written
=============================== ===== ======================================================

Component ``m`` is 0 for luma, 1 for Cb and 2 for Cr. A write to table 0 writes
all four luma copies. Entry ``i`` of a table is written by its low half and
then its high half, with no other table write between them. The low half waits
in one staging register shared by the three tables, which core reset clears to
0. A write to either half counts as a write to the table for the commit rule.
The tables cannot be read over the ring.

A write of 0 to the control register outside a picture is answered done and has
no effect. An address that is unmapped for the kind of access is answered
unmapped even while a picture is in flight. Reads are answered done during a
picture.

Where requests meet
===================

================================================ ==============================================
case                                             outcome
================================================ ==============================================
ring write while a picture is in flight          refused, no effect
commit and a waiting picture-start word          the commit is applied, then the word is taken
write after the commit, before the word is taken applied and answered done; the picture uses it
two requests for node 5 within 10 cycles         the second is answered busy, no effect
offset-table write and a lane's table read       cannot meet: writes only between pictures
read and write of one line-buffer word           cannot meet: the read comes a CTU earlier
core reset during a crossing                     refused, unless the acknowledge came first
                                                 (done; the reset then clears the register)
ring reset during a crossing                     applied if the request had reached the core,
                                                 not otherwise; no response either way
requests at the first three edges after a reset  ignored and not passed on
ring write in a pause between CTUs of a picture  refused, no effect
word without picture start outside a picture     held in the one-word queue and not taken, so
                                                 ``par_ready`` stays low until a core reset
================================================ ==============================================

Scan
====

``scan_en`` and ``scan_in`` are held low in functional mode. In scan shift both clocks run at 10 ns,
``scan_en`` is 1, and the eight chains shift from ``scan_in[i]`` to
``scan_out[i]``: chains 0 to 6 on ``clk`` and chain 7 on ``ring_clk``. SRAM
enables are held off while ``scan_en`` is high. In the RTL ``scan_out`` is tied
low and the chains are stitched after placement.
