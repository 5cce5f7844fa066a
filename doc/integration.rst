=============================
ISOBAR-DPA integration notes
=============================

1 Block
=======

ISOBAR-DPA is delivered as one hard macro, ``isobar_dpa``, of 292 x 264 um
(first estimate) on ASAP7, with 16 placed ``dpa_tile`` partitions inside. It
has one supply pair (VDD, VSS), no power domains and no memories. Its function
and timing are given in the specification, and its ports and registers in the
interface specification.

2 Views
=======

The views delivered for each level are given in the following table. The
Makefile builds them from a checkout.

================================  ==========================  ==========================
View                              isobar_dpa                  dpa_tile
================================  ==========================  ==========================
GDS                               yes, with the tiles merged  yes
LEF                               yes                         yes
Liberty timing models             SS and FF                   SS and FF
Netlist                           yes                         yes
SPEF                              yes                         yes
SDC                               func and shift              func and shift
Scan chain description            16 chains                   4 chains
================================  ==========================  ==========================

3 Clocks
========

clk has a period of 952 ps. axi_clk has a period of 1904 ps and is divided from
the source of clk outside the block, with its rising edge on every second
rising edge of clk. Both must reach their ports with that phase, because every
path between them is timed as synchronous within one clk period. In the shift
mode both run at 10 ns in phase.

The block's clock insertion delay is at most 650 ps with a skew within 120 ps
across its hierarchy. The operand buffers that launch into the block and the
sequencer that reads its ready outputs are balanced to that insertion delay.

4 Resets
========

rst_n is synchronous to clk and axi_rst_n to axi_clk, both active low. rst_n
must be held low for at least 16 clk cycles and axi_rst_n for at least 8
axi_clk cycles. The two resets may be asserted and released in any order.

Every operand source and the result receiver share rst_n with the block. After
a core reset each operand source starts again at the first beat of a block,
because the block discards every queued operand beat. A core reset ends a run
without a result, and an AXI reset alone lets a run finish.

5 Pins and neighbours
=====================

The pin edges are given in the following table. Pins are on M6 on the west
and east edges and on M7 on the south edge.

==================================  =====  =====================================
Ports                               Edge   Order
==================================  =====  =====================================
a_valid, a_ready, a_data            west   by row, row 0 north
b_valid, b_ready, b_data            south  by column, column 0 west
clk, rst_n, scan_en                 south  centre
Result and ``s_axi_`` ports          east   result ports north of the AXI4-Lite
axi_clk, axi_rst_n                  east   beside the AXI4-Lite ports
scan_in                             west   chain 4r + s beside row r
scan_out                            east   chain 4r + s beside row r
==================================  =====  =====================================

The operand buffers adjoin the west and south edges, because the operand
inputs must arrive at most 430 ps after the clock. a_ready and b_ready come
from registers and leave 500 ps of the cycle to the path outside, for a
sequencer across the core. The result outputs leave 400 ps, and res_ready must
arrive at most 400 ps after the clock. The AXI4-Lite ports have 950 ps in
both directions against axi_clk. Every budget assumes a BUFx4_ASAP7_75t_L driver and a load of 4 fF at each port.

6 Scan
======

The block has 16 scan chains from scan_in[n] on the west edge to scan_out[n]
on the east edge. Chain 4r + s passes chain s of the four tiles of row r and a
share of the top's own flops. In the shift mode scan_en is 1 and every clock
gate is transparent, and in the func mode scan_en is held at 0. A chain that
changes clock inside the block has a lockup latch there. A chain holds about
2,700 flops (first estimate), and the chain description gives each chain's
order and the clocks of its first and last flops.

7 Power
=======

The block's grid has straps on M8 and M9, and the chip's bumps are expected on
its M9 straps at a 50 um pitch for each rail. The static drop inside the block
is at most 3% per rail from those straps to the cells, so the chip's own drop
to the M9 straps is extra. The block uses M1 to M7 for signals and M8 and M9
for its grid, so the chip routes no signals over it.
