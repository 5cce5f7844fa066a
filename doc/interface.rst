===================================
ISOBAR-DPA interface specification
===================================

1 Overview
==========

``isobar_dpa`` takes four A and four B operand streams, returns each 4x4 FP32
result on one result stream and is controlled through an AXI4-Lite register
port. The ``s_axi_`` ports and axi_rst_n are on axi_clk. Every other port is on clk,
and the scan ports are used only in the shift mode. The timing budgets of the
ports are given in the specification, section 12, and their edges in section
9.2.

2 Ports
=======

The clock and reset ports are given in the following table.

=========  ===  =====  =======  ==========================================
Port       Dir  Width  Clock    Description
=========  ===  =====  =======  ==========================================
clk        in   1               core clock
rst_n      in   1      clk      core reset, active low
axi_clk    in   1               register-file clock
axi_rst_n  in   1      axi_clk  register-file reset, active low
=========  ===  =====  =======  ==========================================

The operand ports are given in the following table. Bit r of a_valid and
a_ready belongs to A stream r (row r), and bit c of b_valid and b_ready to B
stream c (column c).

=========  ===  =====  =====================================================
Port       Dir  Width  Description
=========  ===  =====  =====================================================
a_valid    in   4      a beat is offered on stream r
a_ready    out  4      stream r can take a beat, from a register
a_data     in   544    beat of stream r at a_data[136r +: 136]
b_valid    in   4      a beat is offered on stream c
b_ready    out  4      stream c can take a beat, from a register
b_data     in   544    beat of stream c at b_data[136c +: 136]
=========  ===  =====  =====================================================

The result ports are given in the following table. The outputs come straight
from flops.

=========  ===  =====  =====================================================
Port       Dir  Width  Description
=========  ===  =====  =====================================================
res_valid  out  1      a result beat is offered
res_ready  in   1      the receiver takes the beat
res_last   out  1      the beat is row 3, the last of a result
res_data   out  128    one row of a result
=========  ===  =====  =====================================================

The AXI4-Lite ports are given in the following table. There is no AxPROT.

===============  ===  =====  ==========================================
Port             Dir  Width  Description
===============  ===  =====  ==========================================
s_axi_awvalid    in   1      write address valid
s_axi_awready    out  1      write address ready
s_axi_awaddr     in   12     write byte address
s_axi_wvalid     in   1      write data valid
s_axi_wready     out  1      write data ready
s_axi_wdata      in   32     write data
s_axi_wstrb      in   4      write byte strobes
s_axi_bvalid     out  1      write response valid
s_axi_bready     in   1      write response ready
s_axi_bresp      out  2      write response
s_axi_arvalid    in   1      read address valid
s_axi_arready    out  1      read address ready
s_axi_araddr     in   12     read byte address
s_axi_rvalid     out  1      read data valid
s_axi_rready     in   1      read data ready
s_axi_rdata      out  32     read data
s_axi_rresp      out  2      read response, always OKAY
===============  ===  =====  ==========================================

The scan ports are given in the following table. In the func mode scan_en is
held at 0.

=========  ===  =====  =====================================================
Port       Dir  Width  Description
=========  ===  =====  =====================================================
scan_en    in   1      shift enable for every chain and clock gate
scan_in    in   16     input of chain n at bit n
scan_out   out  16     output of chain n at bit n
=========  ===  =====  =====================================================

3 Operand streams
=================

3.1 Handshake
-------------

A beat is accepted at a clk edge at which valid and ready were both high in
the cycle before and which samples rst_n high. The source holds valid and data until the
beat is accepted. Ready comes from a register and does not depend on valid in
the same cycle. It is high when the stream's FIFO has room for one more beat
whatever the pops, so a source that sees ready high may offer a beat without
risk of loss. The eight streams are independent and may deliver at different
cycles.

3.2 Beat layout
---------------

Each beat is 136 bits. Its layout by format is given in the following table,
for byte e from 0 to 15.

=================  ==============================  ==============================  ================================
Bits               FP8 (E4M3, E5M2)                FP6 (E2M3, E3M2)                FP4 (E2M1)
=================  ==============================  ==============================  ================================
[8e +: 8]          element e of the first beat,    element as for FP8 in bits      element 2e in bits [8e +: 4],
                   element 16 + e of the second    [8e +: 6], bits 8e + 7 and      element 2e + 1 in bits
                                                   8e + 6 ignored                  [8e + 4 +: 4]
[135:128]          E8M0 scale on the first beat,   as for FP8                      E8M0 scale of the block
                   ignored on the second
=================  ==============================  ==============================  ================================

The element encodings are given in the specification, section 3.1.

3.3 Order of beats
------------------

For every run, each stream delivers RESULTS x KBLOCKS blocks in order, two
beats a block in FP8 and FP6 and one in FP4. A stream r carries the blocks of
A row r and a stream c those of B column c, with block j of every stream
belonging to the same step of the same result. A block is processed once all
eight streams have delivered it, so a stream can run ahead of the others by
the depth of its FIFO (4 beats) before its ready falls.

Beats that arrive while no run is active wait in the FIFOs and are the first
beats of the next run. A source may withhold the operands of a later result
until it has received an earlier one, because every result whose operands
have all been accepted is completed and sent whatever later streams do.

Every operand source shares rst_n. After a core reset each source starts again
at the first beat of a block, because the reset discards every queued beat.

4 Result port
=============

4.1 Handshake and framing
-------------------------

A result beat is transferred at a clk edge at which res_valid and res_ready
were both high in the cycle before and which samples rst_n high. res_valid, res_last and
res_data hold until the beat is transferred. res_ready may change in any cycle
and may depend on res_valid. res_data and res_last have no meaning while
res_valid is low.

Each result leaves in four beats, in the order of the following table. Results
leave in the order in which the run computes them, and no result is lost or
overwritten while res_ready is low.

====  =====================================  ========
Beat  res_data                               res_last
====  =====================================  ========
0     C[0][c] at res_data[32c +: 32]         0
1     C[1][c] at res_data[32c +: 32]         0
2     C[2][c] at res_data[32c +: 32]         0
3     C[3][c] at res_data[32c +: 32]         1
====  =====================================  ========

4.2 Latency and rate
--------------------

The latency from the last operand beat of a result to its first result beat
is given in the specification, section 4.2, and the rate of results in section
2. With res_ready held high the four beats of a result leave in four
consecutive cycles, and the next result can follow in the next cycle.

5 Register file
===============

5.1 Writes
----------

At an axi_clk edge at which s_axi_awvalid and s_axi_wvalid are both high,
s_axi_bvalid is low and the ready outputs are low, the slave raises
s_axi_awready and s_axi_wready together for one cycle. Both handshakes
complete at the next edge, which is the edge that takes the write. The
register changes at that edge. s_axi_bvalid rises after it with s_axi_bresp
and stays high until an edge at which s_axi_bready is high. No write is taken
while s_axi_bvalid is high, so writes are taken one at a time, at most one
every three cycles. Writes honour s_axi_wstrb byte by byte.

5.2 Reads
---------

At an axi_clk edge at which s_axi_arvalid is high and s_axi_rvalid and
s_axi_arready are low, the slave raises s_axi_arready for one cycle. The
handshake completes at the next edge, which is the edge that takes the read.
s_axi_rdata is loaded at that edge with the value that the register held just
before it. s_axi_rvalid rises after it and stays high until an edge at which
s_axi_rready is high. No read is taken while s_axi_rvalid is high. Values from
the core side (busy, core in reset, DONE and the counters) are sampled at the
edge that takes the read, as synchronous paths from clk.

5.3 Addresses and responses
---------------------------

Address bits [1:0] are ignored. Offsets that the map does not list read 0, and
writes to them or to read-only registers are ignored. Unused bits read 0.
Every response is OKAY (0b00) except the response to a refused START, which is
SLVERR (0b10).

5.4 Register map
----------------

The registers are given in the following table. The reset value of ID is
fixed, of DONE, the counters and the result-held bit is set by rst_n, and of
the others by axi_rst_n.

======  ===============  =======  ===========  ===================================================
Offset  Name             Access   Reset        Content
======  ===============  =======  ===========  ===================================================
0x00    ID               RO       0x0002_4410  identity (section 5.5)
0x04    CTRL             W        0            [0] START when written with 1, reads 0
0x08    FORMAT           RW       0            [2:0] format code, latched at START
0x0C    KBLOCKS          RW       0            [15:0] blocks a result
0x10    RESULTS          RW       0            [15:0] results a run
0x14    STATUS           RO, W1C  0            busy, core in reset, refused, result held (section 5.5)
0x18    DONE             RO       0            [31:0] results drained since the core reset
0x20    BUSY_CYCLES_LO   RO       0            low word of the busy count, latches the high word
0x24    BUSY_CYCLES_HI   RO       0            high word latched by the last low-word read
0x28    STALL_CYCLES_LO  RO       0            low word of the stall count, latches the high word
0x2C    STALL_CYCLES_HI  RO       0            high word latched by the last low-word read
======  ===============  =======  ===========  ===================================================

5.5 Fields
----------

The fields of ID are given in the following table.

=======  =====  ====================
Bits     Value  Field
=======  =====  ====================
[7:0]    0x10   SLOTS, slots a tile
[11:8]   4      rows of tiles
[15:12]  4      columns of tiles
[31:16]  2      version
=======  =====  ====================

Releases 1.3 and 1.4 read version 2. Release 1.2 reads version 1
(0x0001_4410).

The fields of STATUS are given in the following table.

====  ==========  ============================================================
Bit   Access      Field
====  ==========  ============================================================
0     RO          busy, from the acceptance of START until the run has drained
1     RO          core in reset, high while the core reset register is set
2     W1C         refused, set by a refused START and cleared by writing 1
3     W1C         result held, set at every clk edge at which res_valid is 1
                  and res_ready is 0, and cleared by writing 1
====  ==========  ============================================================

A write to STATUS clears bit 2 when s_axi_wstrb[0] and s_axi_wdata[2] are
both 1, clears bit 3 when s_axi_wstrb[0] and s_axi_wdata[3] are both 1, and
changes nothing else. Release 1.2 has no bit 3, which reads 0 there.

Bit 3 tells software that the result receiver has held the array. Its clear
acts once, at the clk edge one clk cycle after the axi_clk edge T that takes
the write (T + 952 ps). The outcome of an event, that is a clk edge at which
res_valid is 1 and res_ready is 0, is given in the following table, with
edges in ps from T.

==========  ==================================================================
Event at    Bit 3 read after T + 952
==========  ==================================================================
T - 952     cleared
T           cleared
T + 952     set, and kept until a later clear
T + 1904    set, and kept until a later clear
==========  ==================================================================

A STATUS read taken at T returns bit 3 from before T, as for every other
register. A read taken at T + 1904 or later returns the bit after the clear.
The bit is cleared at e0 of rst_n and reads 0 while the core is in reset. An
AXI reset alone leaves it as it is, and a clear that has been taken is not
lost by an AXI reset that follows it.

6 Runs
======

6.1 START and its refusals
--------------------------

START is a write to CTRL with s_axi_wstrb[0] and s_axi_wdata[0] both 1. Other
writes to CTRL do nothing. START is refused with SLVERR in each of these cases,
judged from the values before the edge that takes it:

- STATUS reads busy,
- STATUS reads core in reset,
- KBLOCKS is 0 or RESULTS is 0,
- FORMAT is above 4.

A refused START sets the refused bit and changes nothing else. An accepted
START is answered with OKAY. At the edge that takes it the AXI side raises
the START pulse for one axi_clk cycle and sets its pending flag. The core
takes the run at the clk edge one cycle later and latches FORMAT, KBLOCKS and
RESULTS there, before any later write can change them, so later writes affect
only the next run.

6.2 Busy
--------

Busy as read in STATUS is the pending flag or the core's busy level. The
sequence after a START taken at axi_clk edge a is given in the following table,
with edges counted in clk cycles.
A STATUS read or a START taken at any edge after a therefore sees busy.

=================  ===========================================================
Edge               Event
=================  ===========================================================
a                  START taken, pending set, START pulse high
a + 1 (clk only)   core takes the run, core busy high after this edge
a + 2              START pulse low, pending cleared because core busy is
                   seen, and the earliest edge that issues the run's first beat
end of the run     core busy falls at the clk edge that accepts the last
                   result's row 3, and DONE counts that result at the same edge
=================  ===========================================================

The pending flag is also cleared at the first axi_clk edge that sees core in
reset, so a START that meets a core reset never leaves the block busy. A run
ends without a result when the core is reset.

6.3 DONE
--------

DONE counts results whose row 3 has been accepted on the result port since
the last core reset. It increments at the clk edge that accepts row 3 and
wraps at 2^32. An AXI reset does not change it.

7 Cycle counters
================

BUSY_CYCLES increments at every clk edge that samples core busy high, and
STALL_CYCLES at every clk edge that samples core busy and the stall both high.
Both are 64 bits, are cleared only by the core reset and do not wrap in a
legal run. A read of a low word returns the low 32 bits sampled at the edge
that takes the read and latches the high 32 bits of the same sample into the
matching high word. A read of the high word returns that latch, so reading the
low word and then the high word gives one consistent 64-bit value. Each
counter has its own latch. The latches are cleared by the AXI reset and keep
their value through a core reset.

8 Reset behaviour
=================

The state of each port through a reset is given in the following table. For
the core reset, e0 is the first clk edge that samples rst_n low and r the
first that samples it high again. For the AXI reset, the same names apply to
axi_rst_n on axi_clk.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Ports
     - During the reset
     - After the reset
   * - a_ready, b_ready
     - low after e0
     - high after edge r + 1 when the FIFO has room, so the first beat is accepted at r + 2
   * - a_valid, a_data, b_valid, b_data
     - ignored, and a beat at an edge that samples rst_n low is not accepted
     - queued beats are gone, and the sources restart at the first beat of a block
   * - res_valid
     - low after e0, and a partial result is dropped
     - low until the next result is ready
   * - res_ready
     - ignored, with no transfer at e0
     - as in section 4.1
   * - STATUS core in reset
     - reads 1 while the core reset register is set
     - reads 0 from the first axi_clk edge after r
   * - DONE, counters, core busy
     - cleared at e0 + 1, by the core reset register
     - count from the next run
   * - START
     - refused with SLVERR
     - accepted from the first axi_clk edge after r
   * - s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid
     - low after e0 of axi_rst_n, and an outstanding response is dropped
     - a request offered at r is answered with ready after r and completes at r + 1
   * - FORMAT, KBLOCKS, RESULTS, refused bit, pending flag, high-word latches
     - cleared at e0 of axi_rst_n
     - as written by later accesses
   * - STATUS result held
     - cleared at e0 of rst_n, reads 0 while the core is in reset, and kept
       through an AXI reset
     - set by the first event from edge r on
   * - scan ports
     - no reset
     - no reset

A core reset alone leaves FORMAT, KBLOCKS and RESULTS as written and the AXI
port working. An AXI reset alone lets a run in progress finish, and DONE
counts its results. Both resets may overlap in any order. Their minimum
lengths and what they clear are given in the specification, section 7.

9 Requests that meet
====================

The outcome wherever two requests meet on one address or resource is given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - An AXI read and write of one register taken at the same edge
     - The read returns the value before the write.
   * - A START and the completion of the previous run
     - A START is refused while the axi_clk edge that takes it still samples
       core busy high, and accepted from the first edge that samples it low.
   * - A STATUS, DONE or counter read and a change of that value on clk at
       the same edge
     - The read returns the value from before the edge. A 64-bit count is
       sampled whole at that edge.
   * - A read of STATUS and the DONE count of the run's last result
     - Core busy falls at the edge at which DONE counts the last result, so
       once STATUS reads not busy, DONE includes every result of the run.
   * - A drain of one result and the final sum of the next
     - The drain copies the next result at the edge at which the last row of
       the previous one is accepted, or later. The tiles never load a result
       over one that the drain has not copied, and the array stalls instead.
   * - A write of 1 to STATUS bit 2 and a refused START
     - Writes are taken one at a time in the order of their handshakes, and
       the later one decides the bit.
   * - A write of 1 to STATUS bit 3 and a held result beat
     - Events up to and including the axi_clk edge that takes the write are
       cleared, and events from the next clk edge on are kept (section 5.5).
   * - A write of 1 to STATUS bit 3 and a core reset
     - The core reset clears the bit. The clear of the write then has
       nothing to clear, and events after the reset set the bit again.
   * - A write to FORMAT, KBLOCKS or RESULTS right after START
     - The run uses the values from before the START edge. The write changes
       the register for the next run, and a read returns the new value.
   * - A second START or a STATUS read in the cycles after START
     - STATUS reads busy and the START is refused with SLVERR.
   * - A STATUS read and a START taken at the same edge
     - The read returns the state from before the START.
   * - A START taken at the edge that first samples rst_n low
     - The START is answered with OKAY but no run follows. Busy reads 1 until
       the first axi_clk edge that sees core in reset, and a START after the
       core reset ends is accepted.
   * - An AXI reset and a START pulse
     - The core has taken the pulse one clk cycle after the START, before
       the next axi_clk edge, so the run is neither lost nor repeated.
   * - A core reset and an operand or result handshake at edge e0
     - No transfer takes place, and DONE does not count the beat.
   * - Operand beats while no run is active
     - Up to four beats a stream are accepted and wait for the next run.
