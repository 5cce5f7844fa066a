=========================
ISOBAR-DPA specification
=========================

1 Design
========

ISOBAR-DPA is an MX block-scaled dot-product array, built as a hierarchical
hard macro on ASAP7 for 1.05 GHz at the slow corner. It computes a 4x4 matrix
of FP32 results. Each result is the dot product of one row of A and one column
of B over K = 32 x KBLOCKS elements in one of the five OCP MX v1.0 element
formats, with one E8M0 scale for every block of 32 elements. The block contains
no memories and no macros other than its own tiles.

The design has two levels. The tile ``dpa_tile`` computes one result C[r][c].
It is hardened once and placed 16 times as ``u_tile_r<r>_c<c>``. The control top ``isobar_dpa`` holds the
eight operand ports with their FIFOs, the sequencer and the stall, the drain to
the result port, the AXI4-Lite register file and every wire between tiles.
Tile (r, c) receives A row r, B column c, a control word ``ctl``, the stall and
its reset from the top.

The sizing parameter ``SLOTS`` is a constant of ``dpa_pkg``, so the tile is
instantiated without a parameter override. It is 16. A beat then carries 16
element bytes and one scale byte, 136 bits in all, and each tile has 16 slots
on one significand array that splits for FP4. The only other sizes that keep a
block on whole beats are 8 and 32. Both change the block maximum in S5 and the
number of accumulators, so either needs a redesign and a new review before it
is used. Everything below is given for 16 slots.

2 Operation
===========

A run is started by a write to the register file (the interface
specification, section 6). It computes RESULTS results of KBLOCKS blocks each,
back to back, in the format latched at START. For every result, A stream r
delivers the KBLOCKS blocks of row r and B stream c those of column c, in the
same block order. A block is carried in two beats in FP8 and FP6 and in one
beat in FP4. Tile (r, c) pairs element i of an A block with element i of the B
block. Every finished result leaves on the result port in four beats, one for
each row.

The sustained rates with every stream supplying a beat in every cycle and
res_ready held high are given in the following table, with k = KBLOCKS. The
minimum of four cycles a result is set by the four beats of the result port.

=========  ==============  =========================  =================  ================
Format     Beats a block   Products a tile a cycle    Cycles a result    Array MACs a cycle
=========  ==============  =========================  =================  ================
FP8, FP6   2               16                         max(2k, 4)         256
FP4        1               32                         max(k, 4)          512
=========  ==============  =========================  =================  ================

3 Arithmetic
============

This section defines every result bit for bit. The reference model and the
testbench scoreboard implement it as written.

3.1 Formats and packing
-----------------------

The format is one field for both operands. Its codes and element layouts are
given in the following table, where M is the number of mantissa bits.

====  ======  ===========================  ====  ===  ==================================================
Code  Name    Sign, exponent, mantissa     Bias  M    Special encodings
====  ======  ===========================  ====  ===  ==================================================
0     E4M3    bit 7, bits 6:3, bits 2:0    7     3    NaN with exponent 1111 and mantissa 111, no Inf
1     E5M2    bit 7, bits 6:2, bits 1:0    15    2    exponent 11111 is Inf with mantissa 00, else NaN
2     E2M3    bit 5, bits 4:3, bits 2:0    1     3    none, bits 7:6 ignored
3     E3M2    bit 5, bits 4:2, bits 1:0    3     2    none, bits 7:6 ignored
4     E2M1    bit 3, bits 2:1, bit 0       1     1    none, two elements a byte
====  ======  ===========================  ====  ===  ==================================================

Codes 5 to 7 are never issued, because START refuses them. A block is 32
elements. In FP8 and FP6 the first beat of a block carries elements 0 to 15
and the second beat elements 16 to 31, with element e of a beat in byte e. In
FP4 one beat carries the whole block, with element 2e in the low nibble of
byte e and element 2e + 1 in its high nibble. The block scale is the scale
byte of the first beat, and the scale byte of a second beat is ignored.

3.2 Elements and products
-------------------------

An element with sign s, exponent field e and mantissa field m has
``eff = max(e, 1)`` and ``sig = m + 2^M`` when e is nonzero, ``sig = m``
otherwise. Its value is ``(-1)^s * sig * 2^(eff - bias - M)``.

A slot multiplies element i of A by element i of B. The product has the
significand ``P = sig_a * sig_b`` of Pbits = 2M + 2 bits, the exponent
``x = eff_a + eff_b`` and the sign ``s_a xor s_b``. A product is zero when P
is 0. In FP4 the slot's 4x4 significand array splits into two 2x2 products
with the cross terms masked, so one slot yields two products.

3.3 Alignment window and truncation
-----------------------------------

X is the largest x among the nonzero finite products of the block, all 32 of
them. Zero products take no part in the maximum. Each product is aligned in a
window of W bits that starts at the top of X::

    A = floor(P * 2^(W - Pbits) / 2^(X - x))

A shift of W or more therefore gives 0. The sign is applied after the
truncation (a = A or a = -A), so the truncation is toward zero. The window is
anchored to the exponent sum X and not to the leading one of the largest
product, so a largest product whose significand is below 2^(Pbits - 1), such
as 1.0 x 1.0 or a product of subnormals, leaves the top bits of the window
empty. The windows
are given in the following table. In the three narrow formats the window
covers the whole exponent range of a product, so they lose no bit.

======  =====  ===============  ==  =====
Format  Pbits  Range of x       W   Exact
======  =====  ===============  ==  =====
E5M2    6      2 to 60          32  no
E4M3    8      2 to 30          24  no
E3M2    6      2 to 14          18  yes
E2M3    8      2 to 6           12  yes
E2M1    4      2 to 6           8   yes
======  =====  ===============  ==  =====

3.4 Block sum and scales
------------------------

The adder tree sums the 32 signed values exactly. The sum S fits in W + 6 bits
of two's complement. With the E8M0 scales sa of the A block and sb of the B
block taken as unsigned bytes, the block value is::

    V = S * 2^(X - 2*bias + 2 - W + sa + sb - 254)

A block whose sum S is 0, including a block with no nonzero product, has the
value +0.

3.5 Rounding, overflow and flush to zero
----------------------------------------

The block value is rounded once to FP32. The magnitude of V is rounded to 24
significant bits with round-to-nearest-even at unbounded exponent. A rounded
magnitude of 2^128 or more gives Inf with the sign of S. A rounded magnitude
below 2^-126 gives a zero with the sign of S, because subnormal results are
flushed to zero. Any other value is the normal FP32 number.

3.6 NaN and Inf
---------------

The special cases of a block are applied in this order:

1. The block is NaN (0x7FC00000) when an element of the A or B block is NaN,
   when sa or sb is 0xFF, when a product is Inf times zero, or when the block
   holds products of +Inf and -Inf.
2. Otherwise, when any product is Inf (Inf times a nonzero value, including
   Inf times Inf), the block is Inf with the sign of those products, and the
   finite products are ignored.
3. Otherwise the block value is the rounded V of section 3.5.

Only E4M3 and E5M2 encode specials, so an FP6 or FP4 block can only become
NaN through a scale of 0xFF.

3.7 FP32 addition
-----------------

The accumulate adder and the final-sum adder compute the same FP32 addition.
The exact sum is rounded to nearest even at unbounded exponent. A rounded
magnitude below 2^-126 gives a zero with the sign of the exact sum, and one of
2^128 or more gives Inf. The remaining cases are listed below:

- An exact zero sum of two nonzero operands is +0.
- (+0) + (+0) is +0, (-0) + (-0) is -0 and (+0) + (-0) is +0.
- x + 0 is x for every nonzero x.
- Inf plus a finite value is that Inf, and Inf plus -Inf is NaN.
- Any NaN operand gives NaN.

Every NaN that the array produces is 0x7FC00000. The adders never see a
subnormal input, because every value upstream is flushed.

3.8 Accumulators and the final sum
----------------------------------

Blocks alternate between the accumulators ACC0 and ACC1 by a parity that flips
at every block and continues across results and runs. Its value after a core
reset is free, because the final addition is commutative. Within a result the
first block that an accumulator takes overwrites it (ACC = block value), and
each later block adds to it (ACC = ACC + block value). An accumulator that
takes no block in the result, as with KBLOCKS = 1, counts as +0. The result is
C = ACC0 + ACC1. Note that a one-block result whose block value is -0 gives
+0 by the rules of section 3.7, while a result of two or more blocks that are
all -0 gives -0, because each accumulator is overwritten by its first block.

The final-sum adder reads ACC0 and ACC1 in the cycle that follows the edge at
which the last block of the result writes its accumulator, and S12 captures
its first stage at the next advancing edge. Both accumulators hold their final
values in that cycle. In FP4 with results back to back, the first block of the
next result overwrites the other accumulator at that same edge, so the window
is exactly one cycle and S12 takes the values from before the edge. In FP8 and
FP6 the next block writes an accumulator two cycles later.

4 Tile pipeline
===============

4.1 Stages
----------

A beat passes the stages in the following table. E0 is the edge that writes
the beat into its operand FIFO, which is the port register. I is the edge that
loads the beat into the top's issue register. Edges from I on count only
advancing edges, at which the tiles' gated clocks run.

==============  ========  ==================================================================
Edge            Stage     Work
==============  ========  ==================================================================
E0              FIFO      beat written into its operand FIFO
I               issue     issue register in the top, loaded with the beat or with a bubble
I + 1           S1        tile input registers for a_data, b_data and ctl
I + 2           S2        decode, exponent add, significand product, special flags
I + 3           S3        exponent maximum of the beat over its nonzero products
I + 4           S4        shift amount of each product against the beat maximum
I + 5           S5        correction to the block maximum, one shift and truncation, sign
I + 6, I + 7    S6, S7    carry-save tree, carry-propagate add, half sums of a block combined
I + 8, I + 9    S8, S9    scale add, leading-zero count, normalize, round, flush, specials
I + 10, I + 11  S10, S11  FP32 accumulate, accumulator written at I + 11
I + 12, I + 13  S12, S13  final sum, result register loaded at I + 13 for a result's last block
I + 14          drain     top's output register copies the 16 result registers
==============  ========  ==================================================================

In S5 the first beat of an FP8 or FP6 block reads the second beat's maximum
from that beat's S3 register, one stage behind it. The second beat reads the
first beat's maximum from that beat's S5 register, one stage ahead. The
correction max(0, block maximum - beat maximum) is added to the S4 shift
amount, and each product is shifted and truncated once. In FP4 the correction
is 0. The block sum is complete in the second beat's S7 register, and that
beat carries the block from S8 on.

The second beat of a two-beat block is always exactly one stage behind the
first (section 5.2), and the tile never sees a bubble inside a block. Every
format passes the same stages at the same offsets, so a change of format
between runs needs no drain.

4.2 Latency
-----------

Latency is counted in edges from E0 of a beat to the edge that writes the
accumulator with its block, with beats arriving back to back and no stall. The
figures are given in the following table. The limit is 14.

=================================================  ==========  ==================  =======
Beat                                               Issue edge  Accumulator edge    Latency
=================================================  ==========  ==================  =======
FP4 beat                                           E0 + 1      E0 + 12             12
Second beat of an FP8 or FP6 block                 E0 + 2      E0 + 13             13
First beat, accepted one edge before the second    E0 + 2      E0 + 14             14
=================================================  ==========  ==================  =======

The first beat waits one edge for the second beat, because a block issues only
when all its beats are present (section 5.2). That wait uses the stage that the
pipeline had spare, so no stage is spare now. A stage added anywhere before
the accumulator must be paid for elsewhere.

The port-to-port latency follows from the same table. Let E0 be the edge that
accepts the last beat of a result's last block, the latest over all eight
streams, with no earlier result waiting in the tiles or the drain and
res_ready high. Row 0 of that result is first valid (res_valid high) in the
cycle after edge E0 + 15 in FP4 and after edge E0 + 16 in FP8 and FP6. The
result register loads at I + 13 and the drain copies at I + 14, with I at
E0 + 1 in FP4 and E0 + 2 for the second beat in FP8 and FP6.

4.3 Clock gates and reset in the tile
-------------------------------------

The stall freezes S1 to S13 through clock gates at the root of the tile's
clock tree. Four to eight ``dpa_clock_gate`` instances sit at the clock pin,
each a wrapper of ICGx2_ASAP7_75t_L. Their enable is ``!stall | tile_reset``
and their test enable is scan_en. Every flop of S1 to S13, both accumulators
and the result register is behind them. The tile reset register loads the
tile's rst pin on the ungated clock, and its term in the enable opens the
gates, so the synchronous reset reaches every control flop while the stall is
high.

Only control flops carry a reset (stage valid tokens, flags and the
accumulators' taken flags). Datapath flops do not. The result register is a
port register and is loaded only by the final sum. The accumulate adder closes
a two-cycle loop through S10 and S11 and is a dual-path adder with near and far
paths, because a single-path adder does not fit two cycles at SS.

5 Top
=====

5.1 Operand FIFOs
-----------------

Each of the eight operand streams (a0 to a3, b0 to b3) enters a FIFO of
``FIFO_DEPTH`` = 4 entries of 136 bits at its own edge. The entry is the port
register. A beat is accepted at an edge when valid and ready were both high in
the cycle before it and rst_n is high at it. Ready is a register. It is high
when the FIFO will have a free entry for one more push whatever the pops, and
the core and the tiles are out of reset.

The depth follows from the issue rule. In FP8 a beat waits two edges between
its write and its pop, because the first beat of a block can only issue once
the second beat shows in the registered occupancy. After every edge a FIFO
then holds two beats, and the registered ready needs one more free entry, so
three entries sustain one beat a cycle. The fourth entry lets any stream run
one cycle ahead of the latest stream without losing a cycle. In FP4 a beat
waits one edge.

5.2 Issue
---------

The issue register holds a_issue for each row, b_issue for each column and
ctl_issue. At every clk edge it is loaded with the next beat when the array
will advance at the next edge, popping one entry of all eight FIFOs. It is
loaded with a bubble (ctl valid low) when there is no beat to issue and
whenever the array will not advance, and no FIFO pops then. A high stall_q
therefore always comes with a bubble in the issue register. The tiles load S1
from it at the next edge when stall_q is low. The interface specification,
section 6.2, gives the earliest edge that issues a run's first beat.

The first beat of a block is issued only when each of the eight FIFOs holds
all beats of the block, two in FP8 and FP6 and one in FP4, judged from the
registered occupancy less the pops made at this edge. The second beat of an
FP8 or FP6 block is issued at the next edge at which the array will advance.
Only the result-blocked stall of section 5.3 can delay it, and then the whole
array is frozen with the first beat in S1.

The control word carries the fields in the following table.

=======  ======================================================================
ctl bit  Meaning
=======  ======================================================================
0        valid beat
1        second beat of an FP8 or FP6 block
2        first block of a result, on both beats of the block
3        last block of a result, on both beats of the block
6:4      format code of the run
=======  ======================================================================

5.3 Stall and bubbles
---------------------

The stall flop ``stall_q`` is cleared during reset and follows three rules at
every edge:

1. Result blocked. stall_q is set when at the next advancing edge a final sum
   would load the tile result registers while they still hold a result that
   the drain has not copied, and the drain is not certain to copy it at that
   edge.
2. Idle. stall_q is set when no beat can be issued and neither the issue
   register nor S1 to S13 hold a block.
3. Bubble. Otherwise stall_q is cleared and the array advances. With no beat
   to issue, a bubble is issued.

A block that has been issued therefore always reaches its result register,
whatever later operands do, and the array stalls only when it is empty or
result-blocked. stall_q is computed from registered state only (occupancy,
pops, the shadow pipeline and the drain) and depends on no input port
combinationally. The port handshakes reach it through the registered
occupancy, one edge after the write, which section 4.2 counts.

When stall_q is set at edge k, no stage, accumulator or result register of any
tile changes at edge k + 1. stall_q sits near the centre of the tile pin grid
and drives the 16 tile stall pins through a balanced tree that follows the
clock tree. Its budget is derived in section 11.1.

5.4 Shadow pipeline and drain
-----------------------------

The top keeps a shadow of the valid, second, first and last tokens of S1 to
S13 (``TILE_STAGES`` = 13), shifted exactly when the tiles advance, so it knows
at which edge the tile result registers load. The drain is an output shift
register of four rows of 128 bits at the east edge. It copies the 16 result
registers (c_data) at the edge after they load, when it is empty or when its
last row is accepted at that edge. It shifts one row out for every accepted
beat. res_data, res_last and res_valid come straight from flops.

5.5 Run control and power
-------------------------

The register file runs on axi_clk. START is a pulse one axi_clk cycle long,
edge-detected on clk, where FORMAT, KBLOCKS and RESULTS are latched. Busy, DONE
and the cycle counters live on clk. The interface specification, sections 5 to
7, gives their behaviour at the ports.

The wide registers are loaded only through clock gates on their own enables
(a FIFO entry on its write, the issue register on a pop, the drain rows on a
copy or a shift). With every stream idle the tiles are stalled at their root
gates, so only control flops and the clock trees above the gates toggle.

6 Clocks
========

The clocks are given in the following table. Both are defined on ports and
timed together as synchronous clocks. There is no asynchronous crossing and no
synchronizer.

=======  ================  ==========  ====================================================
Clock    Period (func)     Shift       Phase
=======  ================  ==========  ====================================================
clk      952 ps, 1.05 GHz  10 ns       reference
axi_clk  1904 ps, 525 MHz  10 ns       rising edge on every second rising edge of clk,
                                       in phase with clk in shift
=======  ================  ==========  ====================================================

axi_clk is divided from the source of clk outside the block and reaches its
port with that phase. A path from clk to axi_clk or back is timed in one clk
period, the shortest distance between their edges. Setup and hold are timed at
SS (0.63 V, 100 C) and FF (0.77 V, 0 C). The axi_clk tree is balanced with the
clk tree at the crossing registers.

7 Resets
========

7.1 Reset distribution
----------------------

rst_n resets the core and is synchronous to clk. axi_rst_n resets the register
file and is synchronous to axi_clk. Both are active low. rst_n is held low for
at least 16 clk cycles and axi_rst_n for at least 8 axi_clk cycles.

The core reset passes the top register rst_q and, in each tile, the tile
reset register. a_ready, b_ready and res_valid are reset straight from rst_n,
so they fall at the first edge that samples rst_n low. Busy, DONE and the
cycle counters are reset by rst_q and clear one edge later. The AXI side is small and lies at the east edge, and every
one of its registers is reset straight from axi_rst_n. No port accepts a
transfer while the logic behind it is in reset, and a handshake at an edge that
samples the reset of its port low is no transfer.

7.2 Core reset alone
--------------------

A core reset ends a run without a result. It discards every queued operand
beat, the issue register and the pipeline contents, drops a partial drain and
clears DONE, the counters and core busy. FORMAT, KBLOCKS and RESULTS stay as
written. The AXI side sees core in reset while rst_q is high, refuses START
then, and clears its pending flag when it sees it. Every operand source shares
rst_n and restarts at the first beat of a block, so the array never sees a
partial block after a reset. The result receiver shares rst_n as well.

7.3 AXI reset alone
-------------------

An AXI reset clears FORMAT, KBLOCKS, RESULTS, the refused bit, the pending
flag, the START pulse and the latched high words of the counters. A run in
progress finishes, because the clk side holds its own copy of the command.
DONE and the counters are not touched.

7.4 Both resets
---------------

The two resets act independently and may start and end in any order, each
meeting its own minimum length. While the core is in reset every START is
refused. When both have ended the block is idle with every register at its
reset value.

7.5 Minimum lengths
-------------------

The state that the core reset must clear is given in the following table. The
edge e0 is the first edge that samples rst_n low, and the last column gives
the edge at which that state is cleared or settled.

=========================================  ============================================  ===========
State                                      Cleared by                                    Edge
=========================================  ============================================  ===========
a_ready, b_ready, res_valid                rst_n directly                                e0
Top register rst_q                         rst_n                                         e0 (set)
busy, DONE, the cycle counters             rst_q                                         e0 + 1
Top control, FIFOs, shadow, stall_q        rst_q                                         e0 + 1
Tile reset register                        rst_q                                         e0 + 1 (set)
Tile tokens and taken flags                tile reset, with the root gates opened        e0 + 2
START pulse accepted at e0 at the latest   pulse ends, clk side held in reset by rst_q   e0 + 2
Pending flag on the AXI side               first axi_clk edge that sees rst_q high       e0 + 2 latest
=========================================  ============================================  ===========

A START can still be accepted at e0, because the AXI side sees rst_q only
after it. Its pulse is high until e0 + 2 while the clk side is held in reset,
and the axi_clk edge at e0 + 1 or e0 + 2 sees core in reset and clears the
pending flag. Every entry is settled by edge e0 + 2, and rst_n must be low for
two cycles so that the clk side is held in reset at both edges that see the
pulse and the pending flag is cleared. The minimum of 16
clk cycles (15.2 ns) covers these needs with a wide margin. It is as long as
the two reset registers, the issue register and S1 to S13 together, so a reset
of minimum length would still empty the pipeline if a token were cleared by
flushing, and it leaves room for extra registers in the reset fan-out should
placed timing need them. It also equals the minimum AXI reset.

The AXI reset clears every register of the AXI side at its first edge. A
START accepted one axi_clk cycle before the reset has already been taken by
the clk side, which takes the pulse at the clk edge that follows its
acceptance, so an AXI reset neither loses nor invents a run. One axi_clk edge
is needed, and the minimum of 8 axi_clk cycles gives the same 15.2 ns span as
the core reset, so both can be driven by one reset sequence.

7.6 Reset values
----------------

The control registers of the top and of the tile and their reset values are
given in the following table. A value holds in the cycle after edge r, the
first edge of the register's clock that samples its reset high again, unless
the table says otherwise. The registers that rst_q clears are still held at
edge r, because rst_q is set until that edge. The tile registers are cleared
by the tile reset register, which is still set in that cycle, and their
clock gates are open while it is set, whatever the stall.

==========================================  ==================  ==========  ==========================================
Register                                    Instance            Reset       Value after edge r
==========================================  ==================  ==========  ==========================================
rst_q                                       top                 rst_n       0
count, write_pointer, read_pointer          each operand FIFO   rst_q       0
in_ready (a_ready, b_ready)                 each operand FIFO   rst_n       0, then 1 after edge r + 1
stall_q                                     sequencer           rst_q       0
ctl_issue, all seven bits                   sequencer           rst_q       0
run_active, second_due                      sequencer           rst_q       0
shadow_valid, shadow_final                  sequencer           rst_q       0
result_pending                              sequencer           rst_q       0
res_valid, row_valid, res_last              drain               rst_n       0
start_seen, busy                            run control         rst_q       0
done_count, busy_cycles, stall_cycles       run control         rst_q       0
tile_reset                                  each tile           rst_q       1, then 0 after edge r + 1
token_s1 to token_s8, bits 3 to 0           each tile           tile reset  0
end_s9 to end_s12                           each tile           tile reset  0
first_s9 to first_s11, last_s9 to last_s12  each tile           tile reset  0
parity, previous_first                      each tile           tile reset  0
write_ready (AWREADY and WREADY)            register file       axi_rst_n   0 in reset, then as for a request at r
read_ready (ARREADY)                        register file       axi_rst_n   0 in reset, then as for a request at r
s_axi_bvalid, s_axi_rvalid, write_refused   register file       axi_rst_n   0
start_pulse, pending, refused               register file       axi_rst_n   0
format, kblocks, results                    register file       axi_rst_n   0
busy_high, stall_high                       register file       axi_rst_n   0
==========================================  ==================  ==========  ==========================================

The ready registers of the register file answer a request that edge r sees,
as at any other edge, so they are 1 after edge r only when the master
offered a transfer there. The readies of the operand FIFOs rise after edge
r + 1 because the FIFOs are empty then. The format field of the stage tokens
is not reset. Section 3.8 leaves the accumulator parity free, because the
results do not depend on it, and the reset sets it to 0.

Registers without a reset are loaded before they are read. They are the run
command (run_format, run_kblocks) and the K-loop counts (blocks_left,
results_left, first_block), loaded at START, the FIFO entries and issue
registers, the drain rows, s_axi_rdata and every datapath flop of the tile.

8 Scan
======

The design has full scan with synchronous reset and clock gating throughout.
Scan flops are SDFHx1_ASAP7_75t_L and its larger sizes. In the shift mode
scan_en is 1 and reaches every scan multiplexer and the test enable of every
clock gate through a buffer tree, so every flop shifts. The functional
constraints hold scan_en at 0, and the wires of a net held constant get no
estimate, so the top's repair behind the clock tree frees scan_en and
estimates the wires again before it repairs slew and load. Without it a
BUFx2 drove three clock gates' enables 130 um apart, which read 616 ps on
estimated wires and 320.4 ps against the 320 ps limit at sign-off (R50).
The chains are given in the following table.

=====  ======  ========================================================================
Level  Chains  Path
=====  ======  ========================================================================
Tile   4       scan_in[s] to scan_out[s] through a quarter of the tile's flops
Top    16      scan_in[4r + s], chain s of tiles (r, 0) to (r, 3), a share of the
               top's own flops, scan_out[4r + s]
=====  ======  ========================================================================

The RTL wires the links between tiles, and the flow stitches the flops of each
level by location after placement. Once the clock tree stands, the flops of
each chain segment are ordered again one clock net at a time, from the net
with the latest mean clock arrival to the earliest, and within a net from
the flop nearest to where the last one left off. A link then launches no
earlier than it captures, except where one clock branch ends and the next
begins, and these links need little hold delay. The fast hold round on the
routed top delays nine FIFO register groups by 12 to 29 ps after this order
is fixed (section 9.4), so their links to neighbours on another clock net
read up to 30 ps at FF: in R66, 88 links of the top have more than 10 ps of
skew at FF (82 in R63), against the plan's 80; ordering the chains again
after that round gave 91 (R69). The segments are a tile's
chains, and at the top the run of top flops behind each chain's last tile
and behind its lockup latch. In the tile RTL scan_in is unused and scan_out is tied low
until the chains are stitched. A chain that changes clock gets a lockup latch
(DLLx1_ASAP7_75t_L). The top places its axi_clk flops at the end of the
chains that take them, behind one lockup latch each. At about 2,300 flops a
tile (a first estimate), a tile chain holds about 575 flops and a top chain
about 2,700, which shift in 27 us at 100 MHz.

9 Floorplan
===========

9.1 Outline and placement
-------------------------

The outline is derived from the tile. The tile's core is sized for its
cells at 68% and shaped for 1.1:1, and comes out 60.102 x 55.080 um on the
placement grid (2,274.6 um2 of cells at routing, runs R7 and R8). Four tiles
and three channels across, with the west and east margins, and four tiles
and three channels up, with the south strip and a north halo, give the die;
the channels take up what the 1.1:1 outline leaves, within the limit of
10 um. The tiles stand in a 4x4 grid in R0 orientation. Row 0 is north and
column 0 west, and tile (r, c) has its lower-left corner at
x = 16.848 + 68.256c um and y = 17.280 + 64.800(3 - r) um. The implemented
figures are given in the following table (run R5).

=============  =====================  ==========================================================================
Item           Size                   Content
=============  =====================  ==========================================================================
Die            295.812 x 268.920 um   1.100:1
Channels       8.154 um               between tile columns
\              9.720 um               between tile rows
West margin    16.848 um              A FIFOs and A issue registers, beside their pins
East margin    14.094 um              drain, register file and cycle counters, and the ends of the result wires
South strip    17.280 um              B FIFOs and B issue registers, sequencer, shadow pipeline, rst_q
North          2.160 um               no logic, the tile halo
=============  =====================  ==========================================================================

The margins are sized for the cells of the modules that each holds, at 55%
of its area once scan and repair have added their share. The first estimate
was 292 x 264 um with 12 um side margins, a 20 um strip and 8 um channels.

stall_q and the ctl issue register sit near the centre of the tile pin grid.

The south-east corner of the east margin (x 276.750 to 294.732 um, y 1.080
to 21.060 um) is where the register file, the drain's last rows, their hold
cells and the result repeaters meet. In release 1.1 it held 1,457 cells at
61.4% of its area, against 8.9% in the rest of the margin, and the router's
violations after the top's hold rounds lay there, so that routes closed only
with other seeds. The die cannot grow to relieve it: its area equals the
outline goal, and a wider east margin moves all 16 tiles. Global placement
therefore holds the corner to 40% cell density with a partial blockage,
which is removed before legalization, and the drain's registers of tile rows
2 and 3 are placed in regions of their own beside those tile rows, north of
the corner. The drain's control and its northern rows stay in the east
margin region, since moved with row 2 the row select missed setup into the
northern rows. No spare cell stands in the corner (section 9.6). Every
detailed route of both levels records its router calls and must close at its
first call; a route that leaves violations stops the flow (section 11.4). In
release 1.2 the corner holds 1,037 cells at 42.6% of its area, taps
included (run R35, ``scripts/corner_density.py``).

9.2 Pins
--------

The pin edges are given in the following table. Top pins are on M4 on the
west and east edges and on M5 on the south edge, as the tile's are.

==================  ====================  =================================================
Interface           Edge                  Order
==================  ====================  =================================================
A operands          west                  by row, row 0 north, valid and ready with each row
B operands          south                 by column, column 0 west
clk, rst_n          south                 centre
scan_en             south                 beside clk
scan_in             west                  chain 4r + s beside row r
Result, AXI4-Lite   east                  result north of the AXI4-Lite ports
axi_clk, axi_rst_n  east                  beside the AXI4-Lite ports
scan_out            east                  chain 4r + s beside row r
==================  ====================  =================================================

The tile pins are a_data on the west edge (M4), b_data on the south edge (M5)
and c_data on the east edge (M4). clk, rst, stall, ctl, scan_en, scan_in and
scan_out stand together at the west end of the south edge (M5), with clk at
the south-west corner.

9.3 Routing
-----------

Tiles route on M1 to M5 and the top on M1 to M7. M8 and M9 carry power. A
rows run east on M6 over the tiles and drop into each tile's west pins in the
channel west of it, with their repeaters there. B columns run north on M7 and
drop into the south pins. Results run east on M6 to the east margin. Over a
tile row the top needs about 300 of the 828 M6 tracks (136 for the A row, up
to 128 for results and the rest for trees).

9.4 Clock and stall trees
-------------------------

Each tile's clock pin is at its south-west corner, so the 16 pins lie on a
regular grid of one tile pitch (69 x 61 um) centred at (115.5, 111.5) um,
south-west of the die centre at (146, 132) um. Nine of them lie at channel
crossings, and the others on the edge of the west margin or the south strip.
The top's clock is a balanced tree rooted at the centre of that grid and fed by
a trunk from the clk pin at the south centre. Its junctions fall over tiles,
so its buffers are placed in the nearest channels. The top's own registers
hang on branches balanced to the tiles' internal insertion delay, which is at
least 93 ps from the root gate and the buffers below it alone. The stall and
ctl trees follow the clock tree. A clock gate of the top whose registers come
more than 15 ps after the mean arrival takes its clock from one tree level
higher, for at most three rounds. Since each move passes a whole buffer of
the tree, a gate that comes out more than 15 ps before the mean after the last
round gets BUFx4_ASAP7_75t_L delay buffers ahead of its clock pin, one for
each 30 ps of its lead.

The tree builder hangs the south strip's branch on a leaf buffer in the
south-east corner. Once the gates there are hoisted, that branch clocks only
11 flops of the ungated tree: the register file's result_held and
held_clear_seen, the run control's busy and start_seen, the sequencer's
result_pending, run_active and second_due, and the write pointers of
u_fifo_b2 and u_fifo_b3. In R50 they came 45 to 75 ps after the mean at SS,
and five of them are port registers, which sign-off holds within 5% of the
period (47.6 ps) of the mean. A flop of the ungated tree more than 30 ps
after the mean therefore takes its clock from the next buffer up, in at most
two rounds. A flop that would then lie more than 60 um from its new driver
and is its buffer's only load keeps the buffer, which takes its input one
level higher instead: moved itself, result_held took a shared BUFx8's net
111 um long and read 74.8 ps of clock slew at TT against 60 (R55). In R62
the 11 flops come 5 ps before to 14 ps after the mean at SS, and sign-off's
port-register skew of clk is within its limit at every corner.

Each operand FIFO's entries and read pointer launch into its issue register,
so a clock that reaches them early costs hold delay ahead of the issue
register. The registers of a FIFO fall into six groups by their clock: the
issue register behind its gate, each of the four entries behind its own gate,
and the read pointer on the ungated clock. The skew of a group is its mean
clock arrival less that of the issue register group, taken at FF on the
routed layout with propagated clocks, the rising clk edge and the early
arrival, and without the on-chip variation derates. The figure of a FIFO is
the largest magnitude of the skew over its entry groups, or the lead of its
read pointer group on the issue register group where that is larger, since a
read pointer clocked after the issue register costs no hold delay. It must
not exceed 8 ps in any of the eight FIFOs. The flat check
writes every group's mean, earliest and latest arrival and the FIFO's worst
single pair of registers, which is reported for information and is not
judged.

The tree alone does not meet the bound: in R63 three FIFOs missed it. The
fast hold round on the routed top therefore aligns each FIFO's clocks before
it repairs hold. It reads every group's mean early arrival at FF on the
extracted wires, with the session's derates, and takes the latest of the
issue register and entry groups as the FIFO's target, since a delay can
only be added. A group that comes more than 3 ps before the target gets
delay cells ahead of its clock points, one at a time, to at most six: the
gate's clock pin for the issue register and the entries, the read pointer
flops' own clock pins for the read pointer. Each cell takes the size of
BUFx2_ASAP7_75t_L, BUFx3_ASAP7_75t_L or BUFx4_ASAP7_75t_L whose arrival lands
nearest the target, and none is added where the group already lies nearer
without it. A cell stands beside its loads, and its new nets have no wires
in the session, so each group counts from its clock point's arrival before
the first cell, in case the edit took the extracted wire of the net that
now drives the cell. One such cell adds 12 to 16 ps at FF. An issue
register that the tree clocks at leaf time stays there, and one whose gate
the tree hoisted early is brought back to its entries.
The round then trims the hold cells ahead of the tile pins that the later
issue registers leave over (section 11.2), repairs hold and routes once.

In R66 the round puts 12 cells on nine groups of u_fifo_b1, u_fifo_b2 and
u_fifo_b3, and every FIFO meets the bound. The figures at FF are given in
the following table (``make check-fifo-skew``), with R63's beside them.

==========  =========  =========  ==================================================
FIFO        R66 ps     R63 ps     Worst group in R66, and the cells added
==========  =========  =========  ==================================================
u_fifo_a0   2.66       2.66       entry_2
u_fifo_a1   2.56       2.56       entry_2 (read pointer 5.3 ps after the issue register)
u_fifo_a2   2.31       2.31       entry_1 (read pointer 9.6 ps after)
u_fifo_a3   6.80       6.79       entry_1; a cell would have put the other groups
                                  further from it than they are
u_fifo_b0   0.71       0.71       entry_3 (read pointer 9.2 ps after)
u_fifo_b1   3.05       29.80      entry_1; two cells ahead of the issue gate, which
                                  the tree hoisted, and two ahead of the read pointer
u_fifo_b2   5.35       8.87       entry_0; one cell each ahead of the issue gate,
                                  entries 0 and 1 and the read pointer
u_fifo_b3   3.41       21.05      entry_0; one cell each ahead of entries 0 and 1,
                                  two ahead of the read pointer
==========  =========  =========  ==================================================

Delay cells counted from the groups' arrivals at SS at the tree stage
(R48b, R49, R49d, R56) and a FIFO's issue gate moved only with its entries
(R60) had broken the flow's slow check before: the port budgets counted
from a register picked on wires without parasitics, one of u_fifo_b1's issue
registers, so that any change of that FIFO's clocks moved every port budget
(section 11.4). The slow check and the ECO round now read the constraints
after their wires.

The A and B operands and the results run on planned repeater chains, which
the flow builds after the clock trees and keeps from repair. Each bit of an
A row leaves its issue register in the west margin and meets a repeater
beside the west edge of the row's first tile. That repeater drives the first
tile's pin and the wire east over the tile to a repeater in the middle of the
channel before the second tile, which drives the second tile's pin and the
next stage. The third stage drives the pins of the last two tiles. B
columns run the same way north from the south strip, and each result bit of
a tile that is not in the last column meets a repeater in the middle of each
channel east of it. The stages are given in the following table.

===============  =========================================  ===========================  ====================
Chain            Stage and place                            Drives                       Wire to next stage
===============  =========================================  ===========================  ====================
A row bit        0: 1.5 um west of column 0's edge          column 0's pin, stage 1      68.3 um east
\                1: mid-channel west of column 1            column 1's pin, stage 2      68.3 um east
\                2: mid-channel west of column 2            columns 2 and 3's pins       68.3 um to column 3
B column bit     0: 1.5 um south of row 3's edge            row 3's pin, stage 1         64.8 um north
\                1: mid-channel south of row 2              row 2's pin, stage 2         64.8 um north
\                2: mid-channel south of row 1              rows 1 and 0's pins          64.8 um to row 0
Result bit       one stage mid-channel east of each tile    the next stage; the last     68.3 um east
                 from its own column to column 2            the drain's loads
===============  =========================================  ===========================  ====================

Every stage is a BUFx4_ASAP7_75t_L. The first stage of an operand chain is an
INVx4_ASAP7_75t_L where the issue register's output reaches the tiles
inverted, and that of a result chain where the drain's loads take the result
inverted. The chains hold 4,032 cells: 1,632 for the A rows, 1,632 for the B
columns and 768 for the results. Two nets of each chain are left to repair.
The net from the issue register to stage 0 takes the hold delay that the
first tile needs (section 11.2), once for the four tiles. The net from a
result chain's last stage to the drain, whose loads stand up to 240 um away
in the east margin, takes the buffers that its slew needs.

9.5 Power grid
--------------

The top's grid has straps on M8 and M9. The chip's bumps are modelled as
sources on the M9 straps at a 50 um pitch for each rail. The grid reaches the
tiles' M5 straps through via stacks on M6 and M7, and each tile ties its cell
rails to its M5 straps. The drops of the two levels add, so the static drop
limit of section 12 (18.9 mV at 0.63 V) is shared as 2.0% in the top, from the
M9 sources to the tiles' M5 straps and the top's cells, and 1.0% in the tile,
from its M5 straps to its cells.

9.6 Spare cells
---------------

Both levels hold planned clusters of spare cells, so that a later fix can be
made in the metal layers alone. Each cluster holds the cells that a small fix
of the logic beside it needs, taken from the netlists' own cell mix in LVT.
The netlists use the x1 sizes of these gates, since the xp sizes are kept out
of synthesis and repair, so a cluster takes 1.618 um2. Its cells are given in
the following table.

===================  =====  ===========  =========
Cell                 Count  Inputs tied  Area um2
===================  =====  ===========  =========
SDFHx1_ASAP7_75t_L   2      low          0.729
NAND2x1_ASAP7_75t_L  1      high         0.087
NOR2x1_ASAP7_75t_L   1      low          0.087
INVx1_ASAP7_75t_L    2      one low,     0.087
                            one high
AOI22x1_ASAP7_75t_L  1      high         0.146
OAI22x1_ASAP7_75t_L  1      low          0.146
XOR2x1_ASAP7_75t_L   1      low          0.175
BUFx2_ASAP7_75t_L    1      low          0.073
TIEHIx1_ASAP7_75t_L  1      drives the   0.044
                            high inputs
TIELOx1_ASAP7_75t_L  1      drives the   0.044
                            low inputs
Cluster              12                  1.618
===================  =====  ===========  =========

The flops are of the type that the scan swap uses at both levels. Each flop
has its clock, data, scan input and scan enable tied low, and each gate's
output is open. The clusters of each level and the logic that each serves are
given in the following table. Synthesis keeps the module names of registers
and clock gates only, so the registers of the modules named stand for their
logic. A band cluster serves the registers of its modules that lie beside
one tile row (east and west margins, row 0 north). The north and south rows
of the margins reach the core's edges.

=====  ============================  ==========  ================================================================
Level  Clusters                      Placed      Serves
=====  ============================  ==========  ================================================================
Tile   control                       placement   the control pipeline (token, first, last, end, NaN, infinity and
                                                 special flags, tile reset)
\      accumulate                    placement   the accumulators and their adder
\      final_sum                     placement   the final sum, its selection and the result register
\      scale_adder                   placement   the block scale adder and the block exponent base
Top    east_row_0 to east_row_3      placement   the drain, register file and run control beside tile rows 0
                                                 to 3, in the east margin
\      counters                      placement   the run control and its cycle counters
\      sequencer                     placement   the sequencer's block and result counts
\      shadow                        placement   the shadow pipeline
\      broadcast                     placement   stall_q and the ctl issue register
\      fifo_a0 to fifo_a3            placement   each A FIFO with its issue register
\      fifo_b0 to fifo_b3            placement   each B FIFO with its issue register
\      register_file                 after tree  the register file, at the centroid of its registers
\      register_file_west            after tree  the register file's registers in the crowded corner, west of it
\      register_file_north           after tree  the register file's registers in the crowded corner, north of it
\      drain                         after tree  the drain
\      cycle_counters                after tree  the cycle counters and the DONE count (busy_cycles,
                                                 stall_cycles, done_count)
\      run_control                   after tree  the run control (start_seen, busy)
\      sequencer_centre              after tree  the whole sequencer
\      fifo_a, fifo_b                after tree  the A and the B FIFO group, four FIFOs each
\      west_row_0 to west_row_3      after tree  the A FIFOs beside tile rows 0 to 3, in the west margin
=====  ============================  ==========  ================================================================

The top's clusters placed with the tile's are those of releases 1.2 and 1.3, whose
change used counters, sequencer and east_row_3 (section 13.2). The counters
and the run control are registers of one module, ``dpa_run_control``, and
the later clusters serve them apart. The high words that a counter read
latches (busy_high, stall_high) belong to the register file, as in the reset
table of section 7.6.

The tile's clusters and the top's first 16 are placed by the layout flow
after global placement, once legalization has settled the rows, and before
the clock tree. The top's other 13 are placed after the clock tree and its
repair, on the sites that are still free, before routing. A
cluster's centre is the centroid of the cells that it serves, and each
spare, the widest first, takes the free sites nearest to that centre, in a
row of the core outside the tiles and their 1.08 um halo, outside hard
blockages and outside the crowded south-east corner of the east margin
(section 9.1). A centre that falls on a tile, its halo or the corner is
moved to the nearest free site of a flop, so that the cluster stays around
its centre. register_file_west and register_file_north take the centroid of
the register file's registers inside the corner and stand 0.5 um beyond its
west and north edges. The spares take only free sites, so that no placed
cell moves for them. In a first build (run R34a), spares placed right after
global placement, ahead of legalization, moved 302 tile cells, which gave
the tile another clock tree (171 buffers for 111) and a setup miss of 9.7 ps
at a root gate's enable. Placed with the first group, the later clusters
changed the top's clock tree: the B FIFOs' branch came 70 ps after the mean
arrival at SS (R43), and the drain's last-row gate, hoisted twice, met
res_ready 80 ps late, so the flow stopped at its slow check (R44, R47b).
After the tree they change neither placement nor the tree.

Every spare is placed FIXED. The gates, the tie cells and the tie nets are
dont_touch, so that repair neither sizes nor removes them. The tree builder
also repairs the fanout of tie cells, and without dont_touch it added 88
buffers behind the tile's tie cells in a trial on R34a's placement. The
flops are not dont_touch, since a dont_touch flop stops the tree builder.
Their tied clock keeps them out of every clock tree, and nothing drives or
loads them, so repair does not size them. The spares of each level are
given in the following table (final layouts of R35 for the tile and R63 for
the top, whose spares R66 keeps where they were; the shares are of the level's cells without taps).

=====  ========  =====  ========  =====================  ======================
Level  Clusters  Cells  Area um2  Share of cells         Spares in blocks
=====  ========  =====  ========  =====================  ======================
Tile   4         48     6.47      0.31% (0.30% of area)  none
Top    29        348    46.93     1.19% (1.02% of area)  768 cells, 103.6 um2
=====  ========  =====  ========  =====================  ======================

The spares are on no scan chain. The flow stitches the chains before it
places them, and the chain traces of the hand-off and of the scan shift check
count the spare flops apart by name (spare_*), once all functional flops are
found on the chains. The reset checks count them apart too, and need their
clock and inputs tied, since no reset reaches them. A spare stays off the
chains until a fix uses it, and a fix that uses a spare flop links it into a
chain itself.

9.6.1 Spares near each unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only fix connects spares to the logic between the registers that
it changes, so a spare serves a unit when its cell lies within 20 um of that
unit. Every unit of the top has its own clusters, each of whose cells must
lie within 20 um of the unit. For the register file the distance is taken
to its nearest register. Its registers stand in the crowded corner, where
no spare may go, and along 160 um of the east margin (KBLOCKS and RESULTS),
so their centroid lies in the margin 10 um north of the corner, with 34 of
the 142 registers within 20 um of it. For every other unit the distance is
taken to the centroid of its registers. Distances are taken between the
lower-left corners of the cells. The units, their registers and their own
clusters are given in the following table.

==============  ==========================================  ==================  ====================================
Unit            Registers                                   Measured from       Own clusters
==============  ==========================================  ==================  ====================================
Register file   u_axi_regs                                  nearest register    register_file, register_file_west,
                                                                                register_file_north
Drain           u_drain                                     centroid            drain
Sequencer       u_sequencer                                 centroid            sequencer_centre
Counters        u_run_control busy_cycles, stall_cycles,    centroid            cycle_counters
                done_count
Run control     u_run_control start_seen, busy              centroid            run_control
FIFO a0 to b3   u_fifo_a0 to u_fifo_b3, one FIFO each       centroid            fifo_a0 to fifo_b3
FIFO groups     u_fifo_a0 to u_fifo_a3, u_fifo_b0 to        centroid            fifo_a, fifo_b
                u_fifo_b3
==============  ==========================================  ==================  ====================================

The reach of each unit's own clusters and the unused spares within 20 um of
each unit, from every cluster, are given in the following table (final
layouts of R62 and R63, which agree). For the register file each own cluster also gives the number
of its registers that lie within 20 um of all the cluster's cells.

==============  =========  ==================================================  ==============
Unit            Registers  Own clusters, largest distance                      Spares within
                                                                               20 um
==============  =========  ==================================================  ==============
Register file   142        register_file 10.74 um (34 registers),              72
                           register_file_west 8.39 um (113),
                           register_file_north 2.60 um (97)
Drain           517        drain 1.12 um                                       24
Sequencer       88         sequencer_centre 8.62 um                            12
Counters        160        cycle_counters 2.43 um                              60
Run control     2          run_control 1.44 um                                 48
FIFO a0 to a3   688 each   1.50 to 1.89 um                                     24 each
FIFO b0 to b3   688 each   1.28 to 1.58 um                                     12 to 24
A FIFO group    2,752      fifo_a 1.19 um                                      12
B FIFO group    2,752      fifo_b 1.70 um                                      12
==============  =========  ==================================================  ==============

Every spare within 20 um of a unit is counted, whichever cluster holds it.
The register file's 72 spares are its own 36 and those of east_row_1 to
east_row_3, which lie within 20 um of KBLOCKS and RESULTS registers in the
margin. The sequencer's registers spread from the shadow pipeline at x 87 um
to the block counts at x 254 um and up to stall_q at the centre of the tile
grid, so none of them lies within 20 um of its centroid, and its own cluster
serves the centroid alone. The block counts, the shadow pipeline and the
broadcast registers have clusters of their own. In the plan of release 1.3,
measured the same way (build of commit 99b6446, fast hold round), the
counters and each FIFO had a cluster within 20 um, the run control and the
register file were reached only by other clusters, with 24 and 36 spares,
and the sequencer and both FIFO groups had no spare within 20 um.

9.6.2 Checks and hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~

After placement and after every later stage of both levels, the flow checks
each stage's DEF against the plan of the clusters placed so far: every spare of each
cluster is present, of its planned cell, FIXED at its planned site within
5 um of the cluster's centre, with each input on its cluster's tie net and
every output open. From the clock tree's repair on, the top's check also
measures every unit of section 9.6.1, once the later clusters stand: it fails where an own cluster is missing from the plan or has
a cell more than 20 um from its unit, and it reports the unit's registers,
the reach of its own clusters, the other clusters within 20 um and the
unused spares within 20 um by cell. A stage that fails the check is removed.
The hand-off of each level lists its spares with their cell, cluster,
location, tied inputs and tie nets, and at the top the same unit figures,
by unit and by cell.

Sign-off's structure, equivalence, RTL, crossing and placement checks pass
on both levels of R34a and of release 1.2 (R35) with no entry for the spares:
the sign-off configuration is that of release 1.1. Their notes do not name
the spares. The equivalence check proves 2,232 registers in the tile and
6,411 in the top against the synthesized netlists, the functional flops
alone, so
the spare flops, whose clock and inputs are constant and whose outputs are
open, take no part in the proofs, and no spare is reported as an unread
input, constant output or undriven net. Sign-off traces no scan chain: its
equivalence and RTL checks compare with scan_en at 0 and leave the scan_out
ports out, as their notes say. That the spares stay off the chains while
every functional flop is on one is therefore checked by the project's scan
shift check alone (make check-scan-shift), which counts the spare flops
apart: 8 in the tile and 32 in the top's own cells in R35.

A fix disconnects a spare's inputs from the tie nets, connects them and its
output to the nets that it mends, and routes those nets again.

9.6.3 Cost of the spares
~~~~~~~~~~~~~~~~~~~~~~~~

The spares' effect, measured in the development build R34a on the flow of
release 1.1 with the spares added and nothing else changed, is given in the
following table. The same flow without spares gives the cells of release
1.1 exactly, so its sign-off figures are those of release 1.1. The top is
built again from synthesis on the tile's new views, so its repair differs
from that of release 1.1. The flow's setup is its estimate at the slow
corner and its hold that at the fast corner, after the last stage that
reports them. Sign-off setup is at SS and hold at FF.

=================================  ====================  ====================
Figure                             Release 1.1           R34a, with spares
=================================  ====================  ====================
Tile cells without taps            15,451, 2,186.9 um2   15,477, 2,191.3 um2
Tile setup, hold (ECO stage)       +9.2 ps, +11.1 ps     +9.8 ps, +11.4 ps
Tile clock tree buffers            111                   111
Top cells without taps             29,392, 4,538.7 um2   26,656, 4,295.0 um2
Top setup (slow check)             +58.2 ps              +58.2 ps
Top hold (fast hold round)         +12.3 ps              +11.8 ps
Tile sign-off setup, hold          +10.2 ps, +10.8 ps    +10.4 ps, +11.5 ps
Tile sign-off power                3.4458 mW             3.4398 mW
Top sign-off setup, hold           +40.6 ps, +11.6 ps    +66.4 ps, +11.6 ps
=================================  ====================  ====================

The 13 later clusters take 21.0 um2. With the tile pins' step of section
11.2 and the hold rounds of section 11.4 unchanged, the top without them
(R47c) and with them (R49c) reached the slow check at +56.4 and +34.5 ps.

10 Sizes
========

The main sizes are given in the following table. Every figure is a first
estimate, and the last row holds the measured cell counts of the final
layouts.

==========================  ==========================  ===============================================
Item                        First estimate              Derivation
==========================  ==========================  ===============================================
Tile cells                  14,000 to 16,000            16 slots with a 13-stage pipeline
Tile cell area              about 2,200 um2             about 0.15 um2 a cell, a third in scan flops
Tile outline                61 x 53 um                  2,200 um2 at 68% is 3,235 um2, shaped for 1.1:1
Top cells                   about 27,000                about 6,400 flops in FIFOs, issue and drain
Top cell area               about 4,000 um2             2,300 um2 of scan flops, multiplexers, repeaters
Block cells                 about 285,000               16 tiles and the top
Die                         292 x 264 um                4 x 61 + 3 x 8 + 12 + 12, 4 x 53 + 3 x 8 + 20 + 8;
                                                        built 295.812 x 268.920 um (section 9.1)
Measured cells, tile / top  15,477 / 32,230             release 1.2 (run R35); 279,862 in all
==========================  ==========================  ===============================================

The block holds 279,862 cells in the final layouts of release 1.2, 1.8%
below the estimate of 285,000. Release 1.0 held 301,549 (16,400 a tile and
39,149 in the top), 6% above it, because of the hold buffering and repeaters
that section 10.1 lists, and release 1.1 held 276,608 (15,451 a tile and
29,392 in the top). Release 1.2 adds the spare cells of section 9.6 (48 a
tile and 192 in the top) and the hold delay that keeps the tiles' input
budget (section 11.2): the tile came out at 15,477 cells, and the top, about
13,100 cells at synthesis, grew to 32,230 with its scan, clock trees, port
buffers, planned operand and result chains and hold delay. The base-layer
revision of the top built on main (R66) holds 29,282 cells, with 29 spare
clusters and less hold delay, so the block holds 276,914 cells. The planned
size of the block is therefore about 280,000 cells.

In the first estimate the tile's shape followed from the die: with the first
margins, a die of 1.1:1 and a tile area of 3,235 um2 give a tile height of 53
um and a width of 61 um. The outline is snapped to the placement grid of 0.27
um rows and 0.054 um sites.

The margins follow from their cells. The A FIFOs and issue registers hold
2,720 scan flops (about 1,000 um2, 1,300 um2 with their multiplexers), which
fill the west margin's 12 x 236 um beside the tile array to about 46%. The B
side is the same, and with the sequencer, the shadow and the reset register
(about 300 um2) it fills the south strip's 20 x 268 um to about 30%, which
leaves room for the clock trunk. The drain (512 flops), the register file and
the counters take about 600 um2 of the east margin, which also receives the
512 result wires and their repeaters. Over the whole die the cells fill about
51%.

10.1 Built cells by class
-------------------------

The placed cells of the final layouts are given by class in the following
table (the tile of run R35, which the build on main reproduces byte for byte,
and the top of R66). The table is generated by ``scripts/cell_classes.py`` from
each level's final DEF (``make doc-cells``). Registers are the scan flops,
whose scan multiplexer is inside the cell. Scan-only cells are the lockup
latch, the scan_en port buffer with its buffer tree, and buffers that repair
placed on chain links. The clock tree holds every buffer and inverter between
the clock pins and the clock gates and flops. Port buffers are the buffers
that the flow puts at each data port. The broadcast trees are the flow's own
trees of stall, rst and ctl. Operand and result repeaters are the buffers
that repair placed between the issue registers and the tiles' a_data and
b_data pins, and between the tiles' c_data pins and the drain. Hold buffers
are the cells that hold repair inserted, listed by where they stand. Other
repair cells are buffers for slew, load and wire length elsewhere and the
cells that setup repair rebuffered or restructured. The operand and result
chains are the flow's planned repeaters of section 9.4. A row that begins with
"of which" splits the class above it. Fill and decap cells are left out of
the counts.

.. Generated by scripts/cell_classes.py from build/isobar_dpa/final/isobar_dpa.def, build/dpa_tile/final/dpa_tile.def

==============================================  ================  ==============  ==============  ============
Class                                           isobar_dpa cells  isobar_dpa um2  dpa_tile cells  dpa_tile um2
==============================================  ================  ==============  ==============  ============
Registers (scan flops)                          6,414             2,361.5         2,232           813.8
Logic from synthesis                            5,415             552.0           11,877          1,253.1
Clock tree buffers and inverters                368               80.9            111             29.3
Clock gates                                     68                40.5            28              7.3
\  of which gates                               68                40.5            26              7.2
\  of which root gate enable cells              0                 0.0             2               0.1
Scan-only cells                                 555               56.6            73              7.9
\  of which scan_en port buffer and tree        310               32.8            73              7.9
\  of which lockup latches                      1                 0.2             0               0.0
\  of which buffers on chain links              244               23.6            0               0.0
Port buffers                                    1,320             103.2           321             22.0
Broadcast trees (stall, rst, ctl)               144               36.7            0               0.0
Operand and result chains (planned)             4,032             395.6           0               0.0
\  of which to the tiles' a_data and b_data     3,264             317.3           0               0.0
\  of which from the tiles' c_data              768               78.4            0               0.0
Operand and result repeaters                    1,123             148.9           0               0.0
\  of which to the tiles' a_data and b_data     6                 0.7             0               0.0
\  of which from the tiles' c_data              1,117             148.2           0               0.0
Hold buffers                                    6,767             501.3           530             31.0
\  of which behind input ports                  2,092             179.2           72              4.3
\  of which on chain links                      358               21.0            48              2.8
\  of which into tile pins                      2,766             208.1           0               0.0
\  of which between registers                   1,551             92.9            410             23.9
Other repair cells                              2,728             281.0           257             20.3
\  of which slew, load and wire length          1,152             124.0           0               0.0
\  of which setup: rebuffered and restructured  1,576             157.0           257             20.3
Spare cells for metal-only ECOs                 348               46.9            48              6.5
Tap cells                                       9,574             279.2           590             17.2
Standard cells without taps                     29,282            4,605.3         15,477          2,191.3
Fill and decap, left out                        79,113            16,428.1        12,161          857.8
==============================================  ================  ==============  ==============  ============

The tile's final layout is shown in the following figure.

.. figure:: images/dpa_tile.png
   :width: 70%

   Placed cells of the tile's final layout (run R35), coloured by class:
   registers blue, logic from synthesis grey, hold buffers orange, clock tree
   and clock gates red, port buffers cyan, other repair cells olive, the
   scan_en tree brown and the four clusters of spare cells yellow, framed in
   black. Pins stand outside the edges: a_data green (west),
   b_data teal (south), c_data red (east), and clk, rst, stall, ctl and the
   scan pins black and brown at the south-west corner. Routing, the supply
   straps, taps, fill and decap are left out.

The cells of release 1.1 (runs R27 and R29) and of release 1.2 are set side
by side in the run record of release 1.2, those of release 1.0 in the run
record of release 1.1, and those of release 1.2 and the tops of R50, R62
and R63 in the run record of release 1.4. The tile's cells without taps grew from 2,186.9
to 2,191.3 um2, by its 48 spare cells (6.5 um2), with 22 hold buffers fewer.
The top's cells without taps grew from 4,538.7 to 4,775.8 um2. Its hold
buffers rose from 7,385 (494.8 um2) to 9,986 (725.9 um2):

- behind the operand input ports 2,762 (243.7 um2) against 4,317 (306.9
  um2), each bit's delay now once behind its port buffer (section 11.2.1);
- into tile pins 3,782 (272.1 um2) against 1,630 (99.9 um2), the delay that
  holds every tile's a_data, b_data and ctl to the tile's 40 ps budget,
  ahead of stage 0 of the operand chains (section 11.2);
- between registers 2,920 (178.9 um2) against 1,112 (68.8 um2), of which
  2,353 stand ahead of the FIFOs' issue registers, whose entries or read
  pointer are clocked 13 to 28 ps before them at FF in seven of the eight
  FIFOs. The top's clock-gate hoisting moves these branches with the
  placement (run record of release 1.1, R28), and this release left it as
  it was;
- on chain links 522 (31.1 um2) against 326 (19.1 um2).

The repeaters that repair adds behind the result chains' last stages fell
from 1,622 (198.9 um2) to 1,124 (147.1 um2), and the spare cells take 25.9
um2.

In the top of R50 the hold buffers fell to 7,753 (611.8 um2). Those into
tile pins fell to 2,856 (215.1 um2), the tile pins' own step of section
11.2, and those between registers to 1,205 (76.8 um2), since the tree of R50
no longer clocks the FIFOs' entries before their issue registers in most
FIFOs. Those behind the operand input ports rose to 3,363 (300.7 um2),
because the entries that now come with their issue register need more delay
from the ports (section 11.2.1), and those on chain links fell to 329 (19.4
um2). The top's 29 spare clusters take 46.9 um2, and its cells without taps
4,725.8 um2, over the goal of 4,650 um2.

The top of R62, whose tree takes its late flops up a level (section 9.4)
and whose scan enable is repaired on estimated wires (section 8), holds
8,156 hold buffers (626.8 um2): 3,825 behind the operand input ports (323.2
um2), 2,866 into tile pins (215.7 um2), 1,133 between registers (68.4 um2)
and 332 on chain links (19.5 um2). Its scan_en tree fell from 475 cells
(53.1 um2) to 310 (32.8 um2), and its cells without taps come to 4,728.7
um2, over the goal. The top of R63 trims the operand ports' hold cells on
the routed layout (section 11.2.1): 6,743 hold buffers (497.3 um2) remain,
2,412 of them behind the input ports (193.7 um2), and its cells without taps
come to 4,599.2 um2, under the goal of 4,650 um2. The top of R66 aligns the
FIFOs' clocks in the fast hold round (section 9.4), which puts 12 clock
delay cells ahead of the FIFOs' gates and read pointers and makes the
issue registers of three B FIFOs later: the hold cells between registers
rise to 1,551 (92.9 um2), since the entries no longer launch well after
their issue register captures, the cells into tile pins fall to 2,766
(208.1 um2) and those behind the input ports to 2,092 (179.2 um2). Its 6,767
hold buffers take 501.3 um2, and its cells without taps 4,605.3 um2.

10.2 Power
----------

The block's standard-cell power at TT is split in the following table between
the tiles and the top, and in each level between the clock tree with its
gates, the registers, and the combinational cells with the nets that they
drive (the tile of R35 and the top of R66). The activity is that of the
idle-to-load check: the workload test (seed 1) on both levels' final netlists with extracted
parasitics, in its full-load FP8 window and its idle window. Each cell's
power is taken in a timing session of its own window
(``flow/checks/power_split.tcl``), and ``scripts/power_split.py`` sums it by
the classes of section 10.1 (``make doc-power``). Switching power counts with
the cell that drives the net. The last nine rows split the top's
combinational row by class.

.. Generated by scripts/power_split.py from the workload run's load window 96.628 to 339.388 ns, idle window 407.932 to 979.132 ns

=========================================  =========  ======  =========  ======
Part                                       load (mW)  share   idle (mW)  share
=========================================  =========  ======  =========  ======
Block                                      189.30     100.0%  6.13       100.0%
16 tiles                                   170.39     90.0%   2.21       36.1%
Tiles' clock tree and clock gates          26.79      14.2%   1.77       28.9%
Tiles' registers                           78.04      41.2%   0.13       2.2%
Tiles' combinational cells and their nets  65.56      34.6%   0.31       5.0%
Top's own cells                            18.91      10.0%   3.91       63.9%
Top's clock tree and clock gates           2.73       1.4%    1.11       18.1%
Top's registers                            6.34       3.3%    1.38       22.6%
Top's combinational cells and their nets   9.84       5.2%    1.42       23.2%
Top's hold buffers                         2.06       1.1%    0.97       15.9%
Top's operand and result chains            5.00       2.6%    0.01       0.1%
Top's operand and result repeaters         0.07       0.0%    0.00       0.1%
Top's port buffers                         0.44       0.2%    0.42       6.9%
Top's broadcast trees                      0.13       0.1%    0.00       0.0%
Top's scan-only cells                      0.15       0.1%    0.00       0.0%
Top's other repair cells                   0.89       0.5%    0.01       0.1%
Top's logic from synthesis                 1.09       0.6%    0.01       0.1%
Top's spare cells                          0.00       0.0%    0.00       0.0%
=========================================  =========  ======  =========  ======

The tiles draw 90% of the full-load power, 10.7 mW each, with 78.0 mW in
their registers, 65.6 mW in their logic and 26.8 mW in their clock trees. The
top's own cells draw 18.9 mW at full load, of which 6.3 mW go to the
registers, 5.0 mW to the operand and result chains and 2.1 mW to hold
buffers. When idle the tiles are stopped at their root gates, and the top
draws 3.9 of the 6.2 mW. Of these, hold buffers take 1.0 mW and port buffers
0.4 mW, because the testbench drives new data on the pins of the idle
streams every cycle and the hold delay behind them toggles up to the FIFO
registers. In release 1.1 the port buffers took 0.9 mW idle, when most of
the operand inputs' hold cells stood ahead of them. The spare cells draw no
power beyond their leakage, which rounds to 0.00 mW.

Sign-off reports 63.42 mW at TT for the top on the workload run (R35). It
counts each tile with the 3.440 mW of the tile's own run, 55.04 mW for the
16 tiles, so the top's own cells make up 8.39 mW of it, between their idle
and full-load figures above. The top of R50 reads 63.64 mW, 8.60 mW in its
own cells, more than release 1.3's 63.43 mW: its hold buffers behind the
ports toggle with the idle streams' data. The top of R62 reads 63.70 mW,
8.66 mW in its own cells, and that of R63, with fewer hold cells behind the
ports, 63.35 mW, 8.31 mW in its own cells, within release 1.3's figure, and
that of R66 63.34 mW, 8.30 mW in its own cells. Release 1.1 reported 63.58 mW, with 3.446 mW a
tile and 8.44 mW in the top's own cells, and release 1.0 69.95 mW.

The four ways of recovering area and power that release 1.0 listed were all
taken in release 1.1. The operand and control pins of the tile have a
minimum input delay, and the top's tree gives them the hold delay that they
still need (section 11.2). Hold repair uses the kit's hold cells (section
11.5), the scan chains are ordered again after the clock tree (section 8),
and the operand and result wires are planned chains (section 9.4).

11 Timing budgets
=================

11.1 Stall path
---------------

stall_q is clocked at leaf time, and the root gates that it reaches are
clocked at the tile pin, at least 93 ps earlier. The budget of the 16-way
stall tree is derived in the following table from kit figures at SS before
wire.

=====================================================  =========
Term                                                   ps
=====================================================  =========
Clock period                                           952
Setup uncertainty                                      -30
Root gates clocked before stall_q                      -93
Setup of the gate's enable                             -53
Clock-to-Q of stall_q                                  about -70
Reset term and wire to the root gates in the tile      about -45
Left for the tree before derates                       about 660
=====================================================  =========

The 5% derates on this data path and on the clock paths beyond their common
point take about 80 ps more at sign-off, so the tree is built for about 580 ps
of cells and wire. stall_q may be clocked early within the skew allowance if
flat timing needs it.

11.2 Tile ports
---------------

The tile's port budgets are derived from the top's timing. Port budgets count
from the mean clock arrival at the registers. The top's issue registers,
stall_q and drain are balanced to the tiles' leaves, so at both levels that
mean falls at leaf time, at least 93 ps after the edge at the tile's clock pin.
Of the 922 ps left after the setup uncertainty, the top takes the clock-to-Q
of its register (about 70 ps) and the wire with its repeaters, and the tile
takes its own path between the pin and its register. The split is given in the
following table for the func mode, before derates.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Ports
     - Tile budget
     - Tile's share
     - Top's share
   * - a_data, b_data, ctl, rst
     - input delay 700 ps
     - 222 ps from the pin to the register, with its setup
     - about 630 ps for the broadcast wire and repeaters
   * - stall
     - input delay 700 ps
     - 222 ps, less the tile's insertion (at least 93 ps) and the gate's
       setup (53 ps), about 76 ps for the reset term and the wire
     - about 630 ps for the tree, 30 ps inside the estimate of section 11.1
   * - c_data
     - output delay 700 ps
     - 222 ps for the clock-to-Q of the result register and the wire to the
       pin
     - about 685 ps for the wire and the drain's multiplexer, with its setup
       of about 15 ps
   * - scan_en, scan_in, scan_out
     - half the period in func, 40% of 10 ns in shift
     - the chain ends and the buffer tree of scan_en
     - the links between tiles and the top's scan_en tree

Every top share is close to the stall tree's, so the three boundary paths are
about equally hard. The derates take about 80 ps of each at sign-off. The root
gates that capture stall are clocked at the pin, ahead of the mean arrival by
the tile's own insertion, and the stall budget above already pays for that.

The a_data, b_data and ctl pins carry a minimum input delay of 40 ps against
the tile's mean clock arrival, in the func and in the shift mode, and every
other pin a minimum of 0 ps. The shift mode needs it as much as func: a scan
flop keeps its hold check on D while scan_en is 1. The 40 ps come from the
top's shortest path at FF, which the following table derives with the early
derate of 0.95 from kit figures at FF (20 ps of slew) and the measured clock
arrivals.

==================================================  ==========
Term at FF                                          ps
==================================================  ==========
Issue register (SDFHx1), clock to QN at 2 fF        about 35
Stage 0 of the operand chain (INVx4 at 13 fF)       about 14
Early derate on both                                about -2
Issue register clocked before the tile's registers  about -12
Shortest path from the top, against the tile        about 35
==================================================  ==========

The issue registers and the tiles' registers are balanced to the same mean
arrival, and the issue registers of the first column and row come about 12
ps before the tiles' registers at FF, so the first tile of each row and
column sees its data about 5 ps inside the budget unless the top delays it.
The tile has no hold delay behind these pins, where a minimum of 0 ps had
cost 750 hold buffers in each tile, and lowering the budget does not
converge, because the top's shortest path shrinks with whatever the tile
adds behind its pins. The top must therefore keep the 40 ps.

The top holds each a_data, b_data and ctl pin of every tile to the budget
as a hold requirement. The copies of the tile's timing views that the top is
built on, and that sign-off reads as the tile's views, are generated from
the tile's own views by ``scripts/tile_view_budget.py`` (``make
top-tile-views``), and the tile's own views stay as they are. In each copy
the hold constraint of these pins against clk becomes the larger of the
view's own value and a floor. The tile's minimum input delay is set against
the register whose clock arrival lies nearest the mean, taken midway between
the early and the late arrival, and a hold check counts from that register's
early arrival, with the early derate of 0.95. The floor is therefore 0.95
times the mean insertion that the tile's views stage reports, plus the 40 ps
budget, less the top's hold uncertainty of 8 ps. It grows with the clock's
slew at the tile's pin as the view's own minimum clock tree path does. The
floors at zero slew on the tile of development build R34b are given in the
following table; on the tile of release 1.2 (R35) they are 130.0, 152.4 and
192.3 ps.

======  ==============  =============  ==========  ========================
Corner  Mean insertion  Early arrival  Floor       Least value of the view
======  ==============  =============  ==========  ========================
FF      103.1 ps        97.9 ps        129.9 ps    48.3 ps
TT      126.6 ps        120.3 ps       152.3 ps    59.5 ps
SS      168.7 ps        160.3 ps       192.3 ps    81.5 ps
======  ==============  =============  ==========  ========================

Every hold value of these pins in the tile's views lies below the floor, so
the floor sets them all. The top's timer adds its own hold uncertainty of 8
ps to the check at the pin. The tile's sign-off already applies its 8 ps to
every path from these pins, counted from the minimum input delay, and it is
the same uncertainty between the issue register's clock and the tile's. The
floor is lowered by it to avoid counting it twice, so the requirement at the
pin equals the budget. The top's check counts from the late clock at the
tile's pin less the reconvergence credit, where the budget counts from an
early arrival, so what the top must meet is the budget plus the early to
late spread of its tree below the common point with the issue registers
(about 13 ps at FF). It is never less than the budget.

The budget binds at FF. The tile's minimum input delay holds at every
corner, so the SS and TT copies carry the floor of their own insertion too.
In R34b they left at least +83.0 ps of hold slack at the tile pins at SS and
+44.8 ps at TT at sign-off, and cost no cells.

Hold repair can act only on the net from the issue register to stage 0 of
each operand chain, because the stages and the nets between them are kept
from repair (section 9.4). The delay therefore stands once ahead of all four
tiles of a row or column. In R34b 3,690 hold cells (262.8 um2) stood ahead
of stage 0, on all 1,088 operand chains, and none between stages or at a
tile's a_data or b_data pin. The layout of release 1.1 had 1,628 there
(99.8 um2), on 899 chains, and that of release 1.2 (R35) has 3,782 hold
cells into tile pins (272.1 um2, section 10.1).

Sign-off times a tile pin from the late clock at the pin, so its hold slack
is the flat figure less about 57 to 63 ps, and the top's hold bound of
+5.2 ps at FF binds at these pins. Repair chose its cells for the least pin
of each chain with its general margin and left them about 47 ps above the
budget in release 1.2. From build R47a on, the pins get their hold delay
from a step of their own after timing repair behind the tree. For each of
the 1,088 operand chains it reads the hold slack at FF through stage 0, the
least of the chain's four tile pins, and puts one to three cells ahead of
stage 0, the last of them beside it. The cells are chosen from BUFx2 and
HB1xp67 to HB4xp67 by their delay at FF, given in the following table, so
that the estimate lands 14 to 17 ps above the pin's requirement, with the
least area. After one legalization the step reads the chains again, adds a
cell where one fell short and takes the last cell a size down where one
overshot. The cells and the nets between them are then kept from repair,
and every later hold round leaves the tile pins out of its endpoints. The
fast hold round after routing adds one cell ahead of stage 0 where routing
left a chain below 12 ps. The aim follows from R47c, whose sign-off read
the pins 4 to 7 ps below the flow's fast round.

=============  ============================  ===========================
Cell           Driving stage 0 (ps, FF)      Driving another cell (ps)
=============  ============================  ===========================
BUFx2          4.5                           9
HB1xp67        9.5                           9.5
HB2xp67        16                            15.5
HB3xp67        23                            22.5
HB4xp67        31                            30
=============  ============================  ===========================

In R50 the step put 1,828 cells on the chains, and the fast round mended
338 chains. Sign-off read the least tile pin at +5.7 ps at FF
(u_tile_r3_c3/b_data[70]), in func and in shift, 0.3 ps under the +6 ps
that the plan asked, and the flat check 68.9 ps on a_data and 68.8 ps on
b_data at FF. The pins after the first tile of a chain stand one or more
stages later, so their figures are higher by the stages' delay, and the
step cannot bring them down. The hold cells into tile pins fell from 3,782
(272.1 um2, R35) to 2,856 (215.1 um2, R50).

In R62 the step put 1,863 cells on the chains, and the fast round mended 483
chains. Sign-off read the least tile pin at +5.75 ps at FF
(u_tile_r3_c3/b_data[108]), in func and in shift, again 0.25 ps under the
+6 ps of the plan, and the flat check 68.7 ps on a_data and 68.9 ps on
b_data at FF, with 2,866 hold cells into tile pins (215.7 um2).

From R66 on, the fast round first trims the chains whose least pin lies
above the window once the FIFOs' clocks are aligned (section 9.4): a chain
above 17 ps loses the largest of its cells ahead of stage 0 that its
surplus over 14 ps covers, while one does, and the cells left stay kept
from repair. It then mends a chain below 13 ps, where R63 and earlier
builds mended below 12 ps: with the floor of 12 ps, sign-off read the least
pin, u_tile_r3_c3/b_data[108], 6.3 ps below the flow's 11.9 ps at the end of
the round (R64). In R66 the round removed 235 cells ahead of 157 chains and
mended 549 chains, and sign-off read the least tile pin at +6.0 ps at FF
(u_tile_r3_c3/b_data[55]), in func and in shift, within the plan's +6 to
+15 ps; the flat check read 69.6 ps on a_data and 69.8 ps on b_data at FF,
with 2,766 hold cells into tile pins (208.1 um2).

Sign-off reads the same copies, so the tile pins are hold endpoints of the
top's slack check in both modes and at every corner. In R34b the worst of
them at FF was +18.7 ps on b_data, +22.0 ps on a_data and +58.8 ps on ctl,
in func and in shift alike. Release 1.2's top passes sign-off's slack check
in both modes with hold at FF of +13.0 ps over all endpoints (R35).

Flat timing across the hierarchy at FF, in func and in shift, is the proof
of every boundary path. The project's flat check gives the earliest data at
each tile's operand and control pins against the mean early clock arrival at
its registers, and fails when any comes inside the budget of the tile's SDC,
in each mode at SS and FF. Run on the layout of release 1.1 (in R34b), it
failed at FF in both modes, with 34.1 to 38.4 ps on a_data at column 0 and
37.0 to 42.3 ps on b_data at row 3. The least figures of release 1.2 (R35)
are given in the following table.

======  ============  ============  ============  ============
Pins    func, FF      shift, FF     func, SS      shift, SS
======  ============  ============  ============  ============
a_data  87.2 ps       87.2 ps       146.4 ps      146.4 ps
b_data  87.1 ps       87.1 ps       167.8 ps      167.8 ps
ctl     118.4 ps      118.4 ps      217.2 ps      217.2 ps
======  ============  ============  ============  ============

At FF the data comes about 47 ps later than the budget asks (41 ps in R34b).
About 13 ps of this is the spread of the top's tree above. About 4 ps is the
floor's insertion above the tile's insertion as the flat timer reads it
(98.1 ps at a clock slew of 17 ps in R34b). The rest is the hold slack that the flow's rounds
leave at the pins, with the fast round's margin of 12 ps (section 11.4) and
the steps of the hold cells, of which most chains carry three or four.

In R34b the delay ahead of stage 0 took 163.0 um2 more than in release 1.1,
and the top's cells without taps took 4,466.0 um2 against the goal of 4,950
um2 of release 1.1. Sign-off gave the top's own cells 8.49 mW at TT, and
with each tile at the 3.446 mW of release 1.1 the top came to an estimated
63.6 mW against the goal of 67.0 mW. Sign-off read +52.1 ps of setup at SS
and +11.0 ps of hold at FF at the top, within the bounds of section 11.4.
The figures of release 1.2, with all of its changes, are in section 10 and
in the run record of release 1.2.

11.2.1 Operand input ports of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each a_data and b_data bit enters through its port buffer and fans out to the
D pins of its four FIFO entries (section 5.1). Its minimum input delay of 0 ps
counts from the mean clock arrival at the registers, and the FIFO entries are
about two thirds of the top's registers, so moving their clock branch moves
the mean with them. The bit therefore needs hold delay at FF. The delay that
a bit needs when its entries stand at the mean is derived in the following
table from the timer's path at FF on the release 1.1 layout, where the mean
arrival is 212.5 ps.

==================================================  ==========
Term at FF                                          ps
==================================================  ==========
Early derate on the reference register's clock      10.6
Late derate on the entry's clock                    10.6
Hold uncertainty                                    8.0
Hold time of the entry (SDFHx1)                     6.1
Input pin and port buffer, early                    -14.1
Wire to the four entries, early                     -0.8
Short without hold delay                            20.4
Margin of the hold round at the fast corner alone   12.0
Guard from the placed to the routed top             4.0
Hold delay needed                                   36.4
==================================================  ==========

The timer gives the port's reference register no credit for the clock path
that it shares with the entry, so both derates count on the whole insertion
delay. The margin is that of section 11.4. The guard covers the placed top,
where the delay is inserted, reading a bit up to about 5 ps better than the
routed top does. With the figures of section 11.5, 36.4 ps is one
HB4xp67 (0.102 um2), against two hold cells of 0.131 um2 or three BUFx2 of
0.219 um2. Most bits need more, because their entries do not stand at the
mean. On a_data[5], for example, the entries came 10.5 ps after it behind
their clock gates, and the session's reference register 5.7 ps before it.
Without hold delay the bits of the placed top were 20.4 to 39.0 ps short at
FF (median 31.1 ps), so that they need 36.4 to 55.0 ps.

The flow therefore inserts each bit's own delay in the clock repair step,
behind the clock trees and setup repair and ahead of hold repair
(``flow/lib/port_hold.tcl``). It reads each bit's worst hold slack at FF over
its four entries and inserts hold cells on the net of the port buffer, ahead
of the fanout, until the bit reaches 16 ps. The cell that drives the entries
is chosen first, from the delays in ``flow/isobar_dpa/setup.tcl``, and a
second cell goes ahead of it when the need exceeds what an HB4xp67 gives. The
entries' clock branches stay as they were. Hold repair then adds only what
the later rounds find short.

The hold cells that stand between the operand ports and their entries are
given by place in the following table, for the release 1.1 layout, for
development build R34c with the flow's own step and for release 1.2 (R35)
(``scripts/port_hold_cells.py`` on the final DEF). In release 1.1 the three repair rounds placed most cells ahead
of the port buffer, where the four entries share them, but each round added
whole cells to what the one before had left, and 917 more stood on single
entries' branches.

=============================================  =================  =================  =================
Place                                          Release 1.1        R34c               Release 1.2
=============================================  =================  =================  =================
Ahead of the port buffer                       3,381 (248.9 um2)  0                  0
Between the port buffer and the fanout         0                  2,624 (205.7 um2)  2,657 (237.4 um2)
On the entries' own branches                   917 (56.8 um2)     112 (6.5 um2)      61 (3.6 um2)
All                                            4,298 (305.8 um2)  2,736 (212.2 um2)  2,718 (240.9 um2)
Added by the clock repair step                  2,278              2,171              not counted
Added by the hold round of routing             1,035              311                not counted
Added by the hold round at the fast corner     985                254                not counted
=============================================  =================  =================  =================

The bits are counted by their structure in the following table, as the
number of hold cells ahead of the fanout and the number of entries whose
branch carries hold cells of its own.

===================================  ===========  =====  ===========
Cells ahead of the fanout            Release 1.1  R34c   Release 1.2
===================================  ===========  =====  ===========
0, every branch with its own cells   33           0      0
1                                    3            4      87
2, no branch with its own cells      181          588    407
2, some branches                     62           49     26
3, no branch with its own cells      237          412    560
3, some branches                     107          30     8
4, no branch with its own cells      284          5      0
4, some branches                     181          0      0
===================================  ===========  =====  ===========

The results of R34c and of release 1.2 are set against release 1.1 in the
following table. The sign-off figures come from the slack, clocks and power
checks on each final layout, the others from the flow's reports. The power
check of R34c counted the tiles at 0 mW, so its total adds the 16 tiles at
the 3.446 mW each of release 1.1; release 1.2's counts each tile at the
3.440 mW of its own run. Release 1.2 carries the other changes of this
release too, the tile pin budget above among them, so its column is not the
effect of the operand inputs' step alone.

=============================================  ===========  =======  ===========  ============
Figure                                         Release 1.1  R34c     Release 1.2  Bound
=============================================  ===========  =======  ===========  ============
Hold cells behind input ports, cell table      4,317        2,759    2,762
\  their area (um2)                            306.9        213.5    243.7
Hold buffers of the top                        7,385        6,146    9,986
\  their area (um2)                            494.8        423.2    725.9
Sign-off hold at FF, func and shift (ps)       +11.6        +12.1    +13.0        at least +5.2
Sign-off setup at SS (ps)                      +40.6        +30.1    +26.6        at least +10
Flow setup at SS alone after the hold round    +58.2        +47.7    +36.6        at least +31
Port-register skew, sign-off (ps)              39.0         40.2     40.8         47.6
Top's cells without taps (um2)                 4,538.7      4,468.4  4,775.8      goal 4,950
Top's own cells at TT, sign-off (mW)           8.44         8.10     8.39
Top with 16 tiles (mW)                         63.58        63.23    63.42        goal 67.0
=============================================  ===========  =======  ===========  ============

In R34c the operand inputs took 1,558 fewer hold cells and 93.4 um2 less
than in release 1.1, and the top's cells shrank by 70.3 um2. Hold buffers
into tile pins rose from 1,630 to 1,887 and those between registers from
1,112 to 1,163 in the same build, which repair placed against that layout's
routes. In release 1.2 the operand inputs keep 2,762 hold cells; their area
is 63.2 um2 below release 1.1, though 30.2 um2 above R34c, since more bits
take an HB4xp67. The top's other hold buffers grew for the tile pin budget
and between registers (section 10.1). In R34c the worst setup path at SS
was still a scan link into the AXI4-Lite registers, which no hold cell of
the operand inputs reaches. In release 1.2 it runs from the a_valid[0] port
to the enable of an A FIFO entry's clock gate (+26.6 ps), which carries no
hold cell either. The idle power of release 1.2 is given in section 10.2.

The step counts each bit's slack from the register that the constraints
pick when the clock repair step reads them, before the session's wires, and
the hold rounds after it count from their own session's pick. These
registers lie in FIFO groups that the tree clocks early, so the bits were
given more delay than sign-off, which picks after its parasitics, asks for:
on R62, after the fast hold round, they read 46.9 to 78.3 ps counted from the
register nearest the mean on extracted wires, which the session's pick
(``u_fifo_b2.issue_data[104]``) precedes by 19.1 ps at FF. From R63 on, the
fast hold round on the routed top, after its own repair, counts each bit's
slack from the register nearest the mean (``at_mean_arrival`` on the
session's wires) and removes the largest hold cells behind the port that the
surplus over the step's target of 16 ps covers, by the cells' measured
delays, before its incremental route (``trim_port_hold``,
``reports/6_1_hold.port_trim.rpt``). In R63 it removed 1,413 cells behind
all 1,088 bits: the hold cells behind the input ports fell from 3,825
(323.2 um2, R62) to 2,412 (193.7 um2), and the top's cells without taps
from 4,728.7 to 4,599.2 um2, under the goal of 4,650 um2. The least
operand port read 9.7 ps of hold at FF and 14.8 ps at SS in a trial of the
step at the margin of 12 ps on R62's layout, so the step keeps the port
target of 16 ps. Sign-off's hold at FF stays at the least tile pin (+5.7
ps), and its setup at SS is +32.0 ps. In R66 the round first aligns the
FIFOs' clocks (section 9.4), which delays the session's pick with its issue
register group, so that the register nearest the mean lies 11.1 ps after it
(19.1 ps in R63); the step removed 1,303 cells behind 1,053 bits, and 2,092
hold cells (179.2 um2) stand behind the input ports.

11.3 Arithmetic stages
----------------------

S9 (normalize and round) is about 935 ps of 952 at LVT before wire and closes
on SLVT cells within the share of section 12, because no stage is spare. The
two-cycle accumulate loop takes about 1,010 ps as a dual-path adder against
about 1,530 ps available.

11.4 Correlation with sign-off and repair margins
-------------------------------------------------

The flow's own timing is compared with sign-off's on the final layouts,
endpoint by endpoint (``make correlate``). Setup is taken at SS and hold at
FF, each corner in a session of its own, with the functional SDC. The offset
is the flow's slack less sign-off's, so a positive offset means that the flow
reads an endpoint better than sign-off does.

On the layouts of release 1.0 (run R16) the difference lay in extraction.
Sign-off gives each via cut the kit's resistance (17.2 ohm on V1 to V3, 11.8
on V4 and V5, 8.2 on V6 and V7, 6.3 on V8), which the technology LEF leaves
out, and the flow's extraction had none. With sign-off's own parasitics read
into the flow's timer, the WNS of both levels agreed within 0.2 ps. Two
further sources remained at the top. The port budgets count from the mean
clock arrival that each session computes, and with both corners loaded the
mean mixes them: the operand inputs read 3.6 ps better in hold at FF, and a
routed top read +34.7 ps of setup with both corners and +11.6 ps with the slow
corner alone.

Release 1.1 gives the flow's routed sessions and the correlation the kit's
via resistances. The figures on its layouts (runs R27 and R29, correlation
run R32) are given in the following table, in ps.

===========  ==========  ===========  ===============  =================================
Level        Check       Flow WNS     Sign-off WNS     Offset, sign-off's 20 worst
===========  ==========  ===========  ===============  =================================
dpa_tile     setup, SS   +9.2         +10.2            -9.2 to -1.0
dpa_tile     hold, FF    +11.1        +10.8            +0.1 to +0.5
isobar_dpa   setup, SS   +58.2        +40.6            -30.1 to +17.6
isobar_dpa   hold, FF    +12.3        +11.6            +0.3 to +3.2
===========  ==========  ===========  ===============  =================================

The largest optimistic offset among sign-off's 20 worst in the top's setup,
+17.6 ps, is a scan path into the AXI4-Lite registers, as the +11.4 ps of
release 1.0 was. It runs from the lockup latch ``scan_lockup_15``, which opens
on the falling edge of clk, to the scan input of
``u_axi_regs.busy_high[13]``, which axi_clk captures. Both timers read the same
functional SDC, with scan_en held at 0 by case analysis, the same LVT cells at
SS, one corner a session, 5% derates, 30 ps of uncertainty and no clock
source latency. The two clocks share no part of the tree, so neither timer
credits reconvergence pessimism. The terms of this path in R32 are given in
the following table, in ps.

=============================================  ======  ========  ======
Term                                           Flow    Sign-off  Offset
=============================================  ======  ========  ======
Launch clock, clk port to the latch's enable   457.8   465.8     +8.0
Latch and six buffers to the scan input        248.6   255.4     +6.8
Capture clock, axi_clk port to the register    332.3   329.7     +2.6
Library setup time                             13.7    13.9      +0.2
Uncertainty                                    30.0    30.0      0.0
Slack                                          +58.2   +40.6     +17.6
=============================================  ======  ========  ======

Every difference lies in the wires. On the launch side, the net from
``clkbuf_leaf_12_clk`` to ``clkbuf_5_5__f_clk`` takes 19.2 ps in the flow and
24.3 ps with sign-off's parasitics, and its slew at the far end (61.8 against
76.2 ps) makes the next buffer 3.7 ps slower. The three long nets of the data
path take 1.0, 2.4 and 2.1 ps more with sign-off's parasitics, and the buffers
that they drive 0.6, 1.6 and 1.2 ps more. On the capture side the flow reads
the short nets of the axi_clk delay chain and of the clock gate's leaf with
more capacitance than sign-off (18.1 against 17.3 fF on the leaf), so its
capture edge comes 2.6 ps later. The two extractions agree on the resistance
of each of these nets within 1% and on their capacitance within 9%, but build
different networks. The flow's extraction divides each wire into pieces of at
most 50 ohm, each with its own capacitance. Sign-off's keeps a wire as one
resistor, up to 880 ohm on the clock net above, with its capacitance and
couplings at the wire's two ends, and reads the far end of a long wire later
and with a slower slew. Both use the same rules and via resistances.
Sign-off's copy of the sequential library drops the conditions on the clock
gates' arcs, which changes no delay on this path.

With sign-off's own SPEF read into the flow's timer (``make
correlate-parasitics`` on the layouts of R27 and R29), the path reads +40.3 ps, and the offsets
of all 17,643 endpoints of the top lie within +1.4 ps in setup and +1.5 ps in
hold. The small remainder is on paths from the AXI4-Lite input ports. In the
tile they lie within +0.5 ps. The flow's settings are therefore not at fault,
and no setting of its extraction brought this path closer than +53.9 ps. The
offset stays, and the margins cover it. ``make correlate`` on these layouts
gives the figures of R32 again.

Other endpoints share the cause. The 20 most optimistic setup offsets over
all endpoints of the top in R32 are the scan path above and 19 registers of
the drain (``res_data`` and ``row``) that take ``c_data`` from tiles of
columns 0 and 1 over the result chains' long wires. These read +9.8 to
+19.4 ps, with 246 to 380 ps of slack at sign-off. Within 200 ps of the flow's
WNS the largest offset is the scan path's +17.6 ps. The offset grows with the
wire rather than with the kind of path, so the setup floor rests on the
largest offset over all endpoints.

Hold offsets have the same cause. Over all endpoints of the top they reach
+10.8 ps (R32), on the sequencer's copies of the AXI4-Lite registers at
104.5 ps of slack at sign-off, and the operand pins of the tiles in column 3
follow at up to +8.3 ps. Among the endpoints within 10 ps of the flow's hold
WNS they reach +6.7 ps, so with these offsets an endpoint that the fast round
leaves at its margin of 12 ps would read 5.3 ps or more at sign-off, above the
bound. The tile's setup offsets near the limit are all pessimistic, and its
largest offsets over all endpoints are +0.6 ps in setup and +3.0 ps in hold.

On the layouts of release 1.2 (run R37) the flow reads +9.8 ps of setup at
SS and +11.4 ps of hold at FF in the tile, against sign-off's +10.4 and
+11.5 ps, and +36.6 and +13.8 ps at the top, against +26.6 and +13.0 ps. The
top's worst setup endpoints at sign-off are now the enables of the A FIFOs'
entry gates, which the a_valid ports drive, and the scan path of R32 reads
+104.7 ps there. The most optimistic setup offset is +12.4 ps among
sign-off's 20 worst and +13.1 ps over all endpoints, and in hold +0.9 and
+11.3 ps; in the tile +0.3 ps in setup and +2.7 ps in hold over all
endpoints. With sign-off's SPEF the top's offsets fall to +7.9 ps in setup
and +2.9 ps in hold over all endpoints, and the remainder lies on paths from
the operand and valid input ports, whose budgets count from the mean clock
arrival that each timer computes. That remainder was not traced further.
Every offset of release 1.2 lies within those that set the margins below,
so the margins stand.

Each margin is the sign-off bound of release 1.1 plus the largest optimistic
offset that a correlation found plus a small guard. The bounds are setup of
at least +10 ps at SS at each level and hold at FF of at least release 1.0's,
+7.3 ps in the tile and +5.2 ps at the top. The margins are given in the
following table.

==================================  ========  =====================================================
Margin                              Value     Basis
==================================  ========  =====================================================
Tile ECO round, setup               12 ps     10 + 0.4 (R16, via resistances) + 1.6
Tile ECO round, hold                11 ps     7.3 + 2.7 (R16, via resistances) + 1.0
Top hold round, FF alone            12 ps     5.2 + 3.6 (R16, mean arrival) + 3.2
Top setup at SS alone after it      31 ps     10 + 19.4 (R32, all endpoints) + 1.6; a layout below it stops the flow
Top ECO round, setup (from R64)     39 ps     31 + 8 for the FIFO clocks' alignment after the round (R64); runs only below it
Top ECO round, hold                 2 ps      run only on a miss; the hold round at FF binds
==================================  ========  =====================================================

The tile's ECO round runs with both corners loaded, so that the hold cells it
takes are timed at SS, and it costs 292 hold cells (17.0 um2) beyond a round
to 2 ps; they count against the goals of release 1.1, which the tile meets.
The top's floor was 23 ps (10 + 11.4 + 1.6) when R29 was built and 29 ps
(10 + 17.6 + 1.4, from sign-off's 20 worst) after R32. Its layout read
+58.2 ps, over all three. The flow's own flat timing and clock checks
extract with the kit's via resistances, as sign-off does.

Every detailed route of both levels is made in one call of the router and
records it (reports/STAGE.router_calls.txt). A route that leaves violations
stops the flow: release 1.1 routed the top's ECO rounds again with other
seeds until they cleared, which hid a crowded south-east corner (section
9.1). ``make check-router-calls`` fails where a route took more than one call
or stayed open. In release 1.2 (R35) the tile's route and ECO route and the
top's route and fast hold round's route each closed at their first call,
and the top's ECO round had no miss to mend.

The margins of R17 and R18 (release 1.0) failed at the top, because the
hold round at the fast corner alone, which can't see the slow corner, took
4,840 to 10,831 buffers and left setup at -66.7 ps. Release 1.1 keeps the
large hold cells out of that round and times setup at SS alone after it
(section 11.5). The top's synthesis and clock-gate hoisting still move with
the tile's views. Three ways of fixing them were tried and failed (run record
of release 1.1, R28): a view of the tile made from its port budgets for
synthesis and placement, lateness counted against the top's own registers,
and moves undone where they did not help. The flow therefore builds the top
against the tile's own views, as release 1.0 did, and gives a gate that the
last round leaves early delay buffers (section 9.4).

The hold rounds with both corners loaded, behind the tree, after global
routing and in the ECO round, keep setup at SS above the slow check's floor
of 31 ps wherever they add a cell. Without it, cells behind a_valid left the
enables of the A FIFOs' entry gates 20 ps under the floor (R48b). The ECO
round runs only for setup below its aim, a hold miss beside the tile pins,
whose own cells mend them in the fast round, or a limit miss, and it runs
repair_design only where
a limit is missed: on routed lengths repair_design takes long nets for
faults. It buffered the c_data wires to the drain in a round that a tile
pin had started (R44), and put 927 buffers on long nets, 220 ps more on the
drain's result paths, in a round that limit misses on the scan enable's
nets had started (R53). R62's and R63's layouts needed no ECO round; R66's
ran one for setup (below).

The port budgets count from the register nearest the mean clock arrival,
and that register is picked when the constraints are read. The flow reads
them before the session's parasitics, and sign-off after its SPEF. On R47a's
clock tree stage the flow's pick gave the operand ports about 26 ps less hold
slack at FF than a pick after the parasitics, so the ports carry about one
HB4xp67 a bit more than sign-off asks. Reading the constraints after the
parasitics was tried (R43, R44, R48): the port hold then fell, but the B
FIFOs' write pointers, which the tree clocks up to 140 ps after the mean at
FF, took hold chains of up to four HB4xp67 behind b_valid, and setup at SS
failed at routing. The flow keeps release 1.2's order.

The register picked on wires without parasitics is one of those nearest the
mean in each session, and its arrival on extracted wires can lie tens of ps
from the mean. In R55 and R62 the sessions at SS alone pick
``u_fifo_b1.issue_data[0]``, whose group the tree clocks early, and the
input ports' launch then counts from 345 ps at SS, where sign-off, which
picks ``u_drain.last_row[19]`` in R62, counts from about 372 ps. The inputs'
setup thus reads about 27 ps better in the flow than at sign-off, and their
hold at FF worse. In R57 the pick moved to one of u_fifo_b1's entry
registers (410.7 ps), and the slow check failed at +22.8 ps on
rst_n into ``clockgate$_10``. With the late flops taken up a level (section
9.4), reading the constraints after the wires was tried again (R54, R59):
the flow then read the inputs as sign-off does, the slow check's floor of
31 ps was missed by the same path at +15.4 ps, and an ECO round started by
a setup miss left 2,631 violations in its route (R59, with the floor set to
0 as a probe). The flow keeps release 1.2's order, and sign-off's setup at
SS of the top is +32.1 ps in R62 and was +11.4 ps in R50, both on paths from
input ports. The hold delay that the early pick gave the operand ports is
taken back in the fast hold round from R63 on, where each port's slack is
counted from the register nearest the mean on the session's wires (section
11.2.1).

From R64 on, the ECO round and the slow check read the constraints after
their wires, as sign-off does; the sessions before them keep release 1.2's
order. On R63's routed layout the slow check so read gave +34.6 ps at SS,
on a_valid[0] into an entry gate of u_fifo_a0, where the pick before the
wires gave +60.8 ps and sign-off +32.0 ps. Over the 600 worst endpoints of
both clocks the flow so read lies at most 6.7 ps above sign-off (the
drain's result paths) and 4.5 ps on that input path. The FIFO clocks'
alignment in the fast hold round (section 9.4) makes about 820 registers
12 to 29 ps later at FF, which takes the mean clock arrival, and with it
the port budgets, 4.5 ps later at SS: built on R63's ECO layout, the slow
check read +29.3 ps on the same path (R64). The ECO round therefore runs
where setup at SS lies below the floor and an 8 ps guard, 39 ps, and its
setup repair aims there; with both corners loaded it read +29.5 ps in R66,
resized three cells to +34.6 ps, where repair stopped, since further steps
cost more area than they gained, and took 16 hold cells. The slow check of
R66 then read +33.9 ps, and sign-off +31.7 ps on the same kind of path. A
change of the FIFOs' clocks now moves the port budgets only by the mean's
own shift, which the guard covers.

11.5 Hold cells
---------------

Hold repair may use the kit's hold cells, HB1xp67_ASAP7_75t_L to
HB4xp67_ASAP7_75t_L, which the flow bars from every other repair. Their delay
and that of the buffers that hold repair took in release 1.0 are given in the
following table at an input slew of 20 ps and a load of 1 fF, from the kit's
LVT Liberty (``make doc-hold-cells``).

.. Generated by scripts/hold_cells.py at 20 ps input slew and 1.0 fF load

===================  ==========  ================  =============  ================
Cell                 Area (um2)  Delay at FF (ps)  FF ps per um2  Delay at SS (ps)
===================  ==========  ================  =============  ================
BUFx2_ASAP7_75t_L    0.0729      13.9              190            23.3
BUFx3_ASAP7_75t_L    0.0875      13.0              148            21.4
BUFx4_ASAP7_75t_L    0.1021      18.2              178            29.6
HB1xp67_ASAP7_75t_L  0.0583      15.5              266            27.6
HB2xp67_ASAP7_75t_L  0.0729      23.0              315            40.4
HB3xp67_ASAP7_75t_L  0.0875      30.2              345            54.5
HB4xp67_ASAP7_75t_L  0.1021      38.0              373            70.0
===================  ==========  ================  =============  ================

At FF the hold cells give 266 to 373 ps of delay per um2, against 148 to 190
ps for the buffers. A hold fix of about 40 ps, which an operand input needs,
takes one HB4xp67 of 0.102 um2 against three BUFx2 of 0.219 um2. At SS every
cell takes about 1.8 times its FF delay, the hold cells as the buffers, so a
fix sized to its need costs the same setup with either. A round of hold repair
takes one cell for all its endpoints, the one with the best delay per area,
and checks setup only at the corners loaded. An HB4xp67 on an endpoint 5 ps
short of hold adds 38 ps at FF and 70 ps at SS, where a BUFx2 adds 14 and 23
ps. The rounds with both corners loaded time setup at SS and may take all four
sizes. The round at the fast corner alone takes only HB1xp67, whose 28 ps at
SS is within 5 ps of a BUFx2, and setup at SS alone is timed after it against
the floor of section 11.4.

12 Targets
==========

The targets of the block are given in the following table. The project's own
scripts measure the SLVT share, insertion delay and skew, utilization, flat
timing with the stall paths listed, the idle-to-load power ratio, the scan
shift through every chain and the four-state reset check.

==========================  ==============================================================
Target                      Value
==========================  ==============================================================
Core clock                  952 ps (1.05 GHz) at SS
AXI4-Lite clock             1904 ps (525 MHz), synchronous to clk
Uncertainty                 30 ps setup, 8 ps hold
Derates                     5% on-chip variation, at SS and FF
A and B operand inputs      430 ps input delay
a_ready, b_ready            500 ps output delay
Result port                 400 ps output delay, res_ready 400 ps input delay
AXI4-Lite                   950 ps input and output delay, against axi_clk
Other ports in func         half the period of their clock
Every port in shift         40% of 10 ns
Port driver and load        BUFx4_ASAP7_75t_L, 4 fF
Modes                       func, and shift at 100 MHz
Vt                          LVT unrestricted, SLVT at most 28% of cells in each partition
Clock tree                  insertion at most 650 ps, skew within 120 ps across the hierarchy
Idle power                  standard-cell power with every stream idle at most 15% of full-load FP8
Static IR drop              at most 3% per rail, shared between the levels (section 9.5)
Routing layers              tile M1 to M5, top M1 to M7, M8 and M9 for power
Cells                       at most twice each estimate, 32,000 a tile and 54,000 in the top
FP8 throughput              at least 253 of 256 MACs a cycle, sustained
Stall effect                every tile holds at the edge after stall_q is registered
==========================  ==============================================================

The stall effect is shown by flat timing and by the testbench. The FP8
throughput is printed by the workload run over a steady window of at least 8
FP8 results of at least 16 blocks, which also gives the activity for the power
ratio.

13 Release 1.3: result held and ID version 2
============================================

Release 1.3 changes the top in metal only, on the spare cells of release 1.2
(section 9.6). ID reads version 2 and STATUS gains bit 3, result held, as the
interface specification gives in its sections 5.4, 5.5, 8 and 9. From release
1.4 on this logic is part of ``rtl/`` and ``tb/``, and release 1.3's patch
stands in that release's commit, ``4773b9c``. In that commit the RTL and
scripts of release 1.2 stay as they are, so that make rebuilds its layout, and
the change is a script on that layout. The RTL and testbench changes are patches in
``eco/result_held``, which ``make eco-sources`` applies to copies of ``rtl/``
and ``tb/`` in the build folder, where the tile's files stay equal to
``rtl/``. The release 1.2 layout reads version 1 (0x0001_4410) and bit 3 as 0.

13.1 Logic
----------

The registers of the change are given in the following table. The version is
the register file's own value, because ``dpa_pkg`` is read by the tiles and
stays as it is.

===================  ========  ==========  =================================================
Register             Clock     Reset       Next value
===================  ========  ==========  =================================================
held_clear           axi_clk   axi_rst_n   write taken to STATUS with wstrb[0] and wdata[3]
held_clear_seen      clk       none        held_clear
result_held          clk       rst_n       (res_valid and not res_ready) or (result_held and
                                           not (held_clear and not held_clear_seen))
===================  ========  ==========  =================================================

The clear is registered on axi_clk, because an AXI input arrives 950 ps into
the axi_clk period and would leave 2 ps to the next clk edge. held_clear is
high for a whole axi_clk period, which holds two clk edges, T + 952 and
T + 1904 ps after the edge T that takes the write. Cleared at both, the bit
would lose an event sampled at T + 952, which the interface specification
keeps. held_clear_seen, a copy of held_clear on clk, limits the clear to the
first of the two edges. It needs no reset, since held_clear is reset and the
copy follows it one clk edge later. s_axi_rdata[3] gains the term STATUS
selected and result_held, s_axi_rdata[16] loses the ID term and
s_axi_rdata[17] gains it.

13.2 Patch netlist and spare cells
----------------------------------

The patch netlist (``eco/result_held/patch.txt``) holds 17 gates and 3 flops.
``scripts/eco_map.py`` finds each net that a gate reads by its function over
ports and register states, through random simulation of the release 1.2
netlist, and takes the one furthest behind its source's buffers among those
within 3 um of the nearest, so that port inputs are read behind their hold
delay, never from a port net. The write decode reads the existing nets of the
address bits [9:6] and of bits 4, 5, 10 and 11 from the refused flop's cone,
address bits 2 and 3 behind their input buffers, write_take and wstrb[0],
wdata[3] behind its hold buffers and an inverted axi_rst_n. The read terms
tap the inverse of each changed bit's old next value, and the select of ID
and of STATUS from the read address decode. Three existing inverters are left
without a load, because the bits that they drove now come from the patch:
their output wires are removed and the cells stay.

Spare cells of AOI22 and OAI22 serve as NOR2 and NAND2 with their second
inputs on the cluster's tie nets. Each spare is taken from the clusters
nearest the change, as many clusters as the patch's cells need. The change's
centre is (266.2, 11.9) um, and the three clusters within 32 um of it hold
exactly the NAND2, NOR2, AOI22 and OAI22 cells that the patch needs. The east
margin's other clusters lie 75 to 220 um north of every tapped net and of the
free-running clock leaf, so these three are used. The cells used are given
in the following table.

=========================  =======  ======================  ====================================
Cluster                    Used     Cells                   Function
=========================  =======  ======================  ====================================
counters (261.7, 6.4)      6 of 10  AOI22, NOR2, NAND2,     write address decode, read ID select,
                                    OAI22, 2 INV            result event, held_clear next value
sequencer (250.5, 10.9)    8 of 10  2 SDFH, AOI22, NAND2,   held_clear_seen, result_held, the
                                    NOR2, OAI22, 2 INV      clear, result_held's next value,
                                                            read bit 3
east_row_3 (287.6, 19.8)   6 of 10  SDFH, AOI22, NAND2,     held_clear, write data and status
                                    NOR2, OAI22, INV        decode, read bits 16 and 17
=========================  =======  ======================  ====================================

The ECO writes the used spares with their roles and nets to
``reports/spares.used.txt``, which the spare, reset, scan, floorplan, flat
timing and hand-off checks read. A used spare counts as functional there, and
its master, site, orientation and fixed status are still checked.

13.3 Clocks, chains and hold
----------------------------

held_clear's clock pin joins clknet_leaf_7_axi_clk, the ungated axi_clk leaf
of eight register-file flops, 12.4 um from the spare. held_clear_seen and
result_held join clknet_leaf_38_clk, the free-running clk leaf of four run
control and sequencer flops beside the sequencer cluster, because the drain's
clock gate is closed in every cycle of an event. No free-running clk leaf
lies in the east margin. At FF the axi_clk leaf arrives at 190.3 ps and the
clk leaf at 234.2 ps, so the paths from held_clear into the clk flops start
43.9 ps earlier than they are captured. held_clear's clock-to-output and the
gates behind it give these paths 47.0 ps or more at FF.

Each flop joins the chain of its clock between two existing links, at a link
whose net feeds that link alone and has no wire above M4. The positions are
given in the following table. The chain description, the scan shift check and
the hand-off follow.

=================  =====  ===========================================  ======================
Flop               Chain  Between                                      Chain length after
=================  =====  ===========================================  ======================
held_clear         15     kblocks[0] and results[0] (axi_clk segment)  2,634 cells
held_clear_seen    13     sequencer run_active and run_kblocks[7]      2,635 cells, with
result_held        13     fifo_b3 data[101] and done_count[8]          result_held
=================  =====  ===========================================  ======================

No hold cell can be added, so each new path takes its hold from its tap.
res_ready is read behind the four buffers that the flow gave it for hold. At
FF its path to result_held arrives at 278.3 ps (194.6 ps of the port's clock,
49.3 ps of those buffers and three gates of 29.0 ps) against a required 247.7
ps, which gives 30.6 ps, where the port net itself would give about -18.7 ps. The
worst path through each pin that the patch connects is reported by ``make
eco-paths`` in each mode at SS and FF. The endpoints are given in the
following table, in ps, from the reports of the changed layout (R39).

====================================  ===========  ==========  ===========
Endpoint                              Setup SS     Hold FF     Hold FF
                                      func         func        shift
====================================  ===========  ==========  ===========
held_clear D                          186.8        101.6       101.6
held_clear_seen D                     562.8        63.1        63.1
result_held D                         201.8        30.7        30.7
s_axi_rdata[3] D                      360.0        49.6        49.6
s_axi_rdata[16] D                     447.2        54.4        54.4
s_axi_rdata[17] through its AO221     401.8        67.0        67.0
held_clear SI                         1700.8       53.0        53.0
held_clear_seen SI                    785.7        39.9        39.9
result_held SI                        720.2        35.3        35.3
results[0] SI, from held_clear        1686.2       21.4        21.4
run_kblocks[7] SI, from               780.1        14.3        14.3
held_clear_seen
done_count[8] SI, from result_held    759.9        13.7        13.7
====================================  ===========  ==========  ===========

13.4 Routing
------------

A changed net keeps its wires, and only its new connections are routed. In a
route session from the edited DEF every existing net is special wiring, so
that the router keeps it exactly. The new pins of an existing net get a net
of their own to a short pin on that net's own M2 to M4 wire, away from the
tile channels and clear of the vias beside it, and these nets and the patch's
new nets are routed on M3 and M4 with M5 blocked around them for the session.
``scripts/eco_wiring.py`` then splices each tap's wiring into its net and
checks that every net outside the patch and every held layer is as in release
1.2. New wire lies on M1 to M4 with V1 to V3, and M5 to M9 with V4 to V8 stay.

The three clock stubs therefore leave the clock nets' M4 to M7 rule: each
runs on M2 to M4 from its leaf's M4 wire to the flop, at most 12.4 um, since
the held layers may not change. The patch changes 52 nets, and no other net
is rerouted. These are given in the following table, and the layers of each
net's existing wire before the route are listed in ``reports/7_held.rpt``.

=======================================  =====  ====================================
Nets                                     Count  Wire
=======================================  =====  ====================================
New nets of the patch's gates and flops  20     routed on M1 to M4
Existing nets that gain a pin            20     existing wire kept, tap routed
Spare tie nets that lose pins            6      routed anew on M1 to M4, no wire
                                                above M4 before
Chain links that lose their flop         3      routed anew on M1 to M4, no wire
                                                above M4 before
Nets left without a load                 3      wire removed
Total                                    52
=======================================  =====  ====================================

The route closes at its one call: the router's check of the spliced layout
finds no violation, and ``make eco-router-calls`` reads its record. The new
wire lies in 21 of the 810 DRC windows, which ``reports/7_splice.windows``
lists.
