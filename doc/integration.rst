=============================
ISOBAR-DPA integration notes
=============================

1 Block
=======

ISOBAR-DPA is delivered as one hard macro, ``isobar_dpa``, on ASAP7. Its
outline is 295.812 x 268.920 um (79,550 um2, 1.100:1), with the origin at the
lower-left corner and the block placed in R0. It holds 16 placed copies of the
hardened tile ``dpa_tile``, each 60.102 x 55.080 um. The block has one supply
pair (VDD, VSS), no power domains, no memories and no macros other than its
tiles. Its function and timing are given in the specification, and its ports
and registers in the interface specification.

The block routes signals on M1 to M7 and its supply grid on M8 and M9. Its
abstract blocks M1 to M9 over the whole outline, apart from the pins and the
M9 straps, so the chip routes no signal over the block.

The block is delivered as release 1.4, a base-layer revision of the top:
ID reads version 2 and STATUS has bit 3, result held (interface
specification, sections 5.4 and 5.5). The tiles are release 1.2's, and so
are the outline and the pins. The top's placement, clock tree and wires are
its own, with 29 spare clusters of 348 cells, none of them used
(specification, section 9.6).

Every figure below names the run that made it, as listed in the run table of
the runs record. Figures from the project's own checks are marked "own check".
The tile's figures come from R35 and the top's from R66, whose layouts the
release run R67 reproduces byte for byte, and so does R71, which read the
figures that R66's records lack.

2 Views
=======

The views delivered for each level are given in the following table.
``make handoff`` gathers the views of both levels from their final layouts
into ``build/handoff/isobar_dpa/`` and ``build/handoff/dpa_tile/``, with a
manifest that lists each file.

================================  ==========================  ==========================
View                              isobar_dpa                  dpa_tile
================================  ==========================  ==========================
GDS                               yes, with the tiles merged  yes
LEF abstract                      yes                         yes
Liberty timing models             SS, TT and FF               SS, TT and FF
Netlist                           yes, with scan              yes, with scan
SPEF                              yes                         yes
SDC                               func and shift, each at     func and shift, each at
                                  SS, TT and FF               SS, TT and FF
Scan chain description            16 chains                   4 chains
Spare cell list                   29 clusters, 348 cells      4 clusters, 48 cells
================================  ==========================  ==========================

The spare cell list of each level (``NAME.spares.txt``) gives every spare
cell with its cell, cluster, location and orientation, its tied inputs and
the tie net of each, for a fix in the metal layers alone. The top's list
names its own spares, none of them used; each tile holds its four clusters,
which the tile's list gives in the tile's coordinates. The spares are on no
scan chain, their flops have their clock, data, scan input and scan enable
tied low, and no spare drives a net (specification, section 9.6). A fix that uses a
spare flop links it into a chain itself, and the chain description of the
hand-off then changes with it.

The Liberty models are written from the final layout with extracted
parasitics, one corner a session, from the functional SDC without its driving
cell. The netlists leave out fill, decap and tap cells.

Each SDC of the hand-off is timed from the clock ports and reads no other
file. The project's constraints count every port budget from the mean clock
arrival at the block's registers (section 5), which a timer finds only with
the layout. The hand-off folds that arrival into the numbers for each corner
as sign-off times it: the reference's late arrival into input maximum and
output minimum delays, its early arrival into input minimum and output
maximum delays, and each output's clock reconvergence credit into its own
delay. An SDC is therefore right at its own corner only: one resolved at SS
asks about 129 ps of needless hold delay at FF, and one resolved at FF takes
about 150 ps from the operand budget at SS (hand-off of R71). ``make
handoff`` loads each SDC with the level's LEF and that corner's Liberty model
and compares each port's setup and hold slack with the layout's under the
project's constraints within 1 ps.

3 Pins
======

The pin groups of the block are given in the following table (run R66),
which ``scripts/lef_pins.py`` generates from the block's LEF
(``make doc-pins``).
Positions are the pin centres along their edge, y on the west and east edges
and x on the south edge. Every signal pin is 0.084 um deep at the die edge.
For the supply rows the positions are the x of the first and last strap.
Every signal pin is 0.024 um wide and reaches 0.084 um into the block.
Nothing stands on the north edge.

.. Generated by scripts/lef_pins.py from build/isobar_dpa/final/isobar_dpa.lef: outline 295.812 x 268.920 um

===============  =====  =============  ===============  =====  =========  =======
Pins             Count  Direction      Edge             Layer  From (um)  To (um)
===============  =====  =============  ===============  =====  =========  =======
a_data[135:0]    136    input          west             M4     213.516    264.924
a_data[271:136]  136    input          west             M4     148.716    200.124
a_data[407:272]  136    input          west             M4     83.916     135.324
a_ready[3:0]     4      output         west             M4     70.908     265.308
a_data[543:408]  136    input          west             M4     19.116     70.524
a_valid[3:0]     4      input          west             M4     18.732     213.132
scan_in[15:0]    16     input          west             M4     9.564      209.676
b_valid[3:0]     4      input          south            M5     22.284     227.052
b_data[135:0]    136    input          south            M5     22.620     75.228
b_ready[3:0]     4      output         south            M5     75.564     280.332
b_data[271:136]  136    input          south            M5     91.164     143.436
scan_en          1      input          south            M5     150.444    150.444
clk              1      input          south            M5     151.404    151.404
rst_n            1      input          south            M5     152.364    152.364
b_data[407:272]  136    input          south            M5     159.180    211.740
b_data[543:408]  136    input          south            M5     227.436    279.996
res_data[127:0]  128    output         east             M4     86.508     266.124
res_last         1      output         east             M4     85.212     85.212
res_ready        1      input          east             M4     83.964     83.964
res_valid        1      output         east             M4     82.716     82.716
scan_out[15:0]   16     output         east             M4     9.564      209.676
s_axi_*          106    input, output  east             M4     2.508      72.108
axi_rst_n        1      input          east             M4     1.932      1.932
axi_clk          1      input          east             M4     1.356      1.356
VDD              49     supply         vertical straps  M9     5.780      293.780
VSS              49     supply         vertical straps  M9     2.780      290.780
===============  =====  =============  ===============  =====  =========  =======

Each A stream r enters beside tile row r, with row 0 at the north, and its
valid and ready pins stand at the edge of its data group. Each B stream c
enters below tile column c, with column 0 at the west. scan_in[4r + s] and
scan_out[4r + s] stand beside tile row r. The operand sources belong next to
their pin groups, because the operand inputs have the tightest input budget
of the block (section 5).

The tile's pins are given in the following table for reference (run R35).
The tile is placed only inside the block, and the block's own wires reach
every tile pin.

.. Generated by scripts/lef_pins.py from build/dpa_tile/views/dpa_tile.lef: outline 60.102 x 55.080 um

=============  =====  =========  ===============  =====  =========  =======
Pins           Count  Direction  Edge             Layer  From (um)  To (um)
=============  =====  =========  ===============  =====  =========  =======
a_data[135:0]  136    input      west             M4     1.308      53.772
clk            1      input      south            M5     1.212      1.212
rst            1      input      south            M5     1.404      1.404
stall          1      input      south            M5     1.596      1.596
ctl[6:0]       7      input      south            M5     1.788      2.940
scan_en        1      input      south            M5     3.132      3.132
scan_in[3:0]   4      input      south            M5     3.324      3.900
scan_out[3:0]  4      output     south            M5     4.092      4.668
b_data[135:0]  136    input      south            M5     5.292      58.860
c_data[31:0]   32     output     east             M4     14.700     40.380
VDD            5      supply     vertical straps  M5     6.672      49.872
VSS            5      supply     vertical straps  M5     6.480      49.680
=============  =====  =========  ===============  =====  =========  =======

4 Clocks
========

clk has a period of 952 ps. axi_clk has a period of 1904 ps and is divided from
the source of clk outside the block, with its rising edge on every second
rising edge of clk. Both must reach their ports with that phase, because every
path between them is timed as synchronous within one clk period. In the shift
mode both run at 10 ns in phase.

The clock insertion delay across the hierarchy, from the clk pin to the clock
pins of every flop in the top and in the 16 tiles, is given in the following
table (own check, R66, extracted with the kit's via resistances).
The arrivals are late arrivals with propagated clocks and extracted
parasitics, and the derates are taken off.

=======  =================  ===================  ==========  ======
Corner   Top's flops (ps)   Tiles' flops (ps)    Insertion   Skew
=======  =================  ===================  ==========  ======
SS       313.1 to 381.3     359.9 to 374.9       381.3 ps    68.2 ps
FF       193.5 to 230.2     223.7 to 233.7       233.7 ps    40.2 ps
=======  =================  ===================  ==========  ======

The limits are 650 ps of insertion and 120 ps of skew. The operand buffers
that launch into the block and the sequencer that reads its ready outputs are
balanced to this insertion delay, so their clock reaches them at about the
mean arrival of clk at the block's registers. The port budgets of section 5
count from that mean arrival. A source that is clocked earlier than the mean
gains setup margin on the operand inputs and loses the same amount of hold
margin, of which the block keeps little at FF (+10.8 ps of hold slack at
the operand inputs, timed without the driving cell, own check, R71).

5 Port budgets
==============

Every port budget counts from the mean arrival of its clock at the block's
registers, and not from the clock pin. An input delay is the time from that
mean arrival to the data at the pin, and an output delay is the time that the
path outside needs after the pin before the next mean arrival. The budgets
in the func mode are given in the following table. Every port also has a
minimum delay of 0 ps against the same arrival, which hold is timed with.

=====================================  =======  ===========  =============  ====================================
Ports                                  Clock    Input delay  Output delay   Reason
=====================================  =======  ===========  =============  ====================================
a_valid, a_data, b_valid, b_data       clk      430 ps                      operand buffers adjoin the block
a_ready, b_ready                       clk                   500 ps         sequencer across the core
res_valid, res_last, res_data          clk                   400 ps         result receiver
res_ready                              clk      400 ps
rst_n, scan_en, scan_in                clk      476 ps                      half the period
scan_out                               clk                   476 ps         half the period
``s_axi_`` inputs                      axi_clk  950 ps
``s_axi_`` outputs                     axi_clk               950 ps
axi_rst_n                              axi_clk  952 ps                      half the period
=====================================  =======  ===========  =============  ====================================

In the shift mode every port has 4,000 ps (40% of the 10 ns period) against
its clock. Every budget assumes a BUFx4_ASAP7_75t_L driver at each input and
a load of 4 fF at each output. Inside the block each data input passes a
port buffer, and the operand inputs carry the hold delay that the minimum
delay of 0 ps needs at the fast corner.

6 Resets
========

rst_n is synchronous to clk and axi_rst_n to axi_clk, both active low. rst_n
must be held low for at least 16 clk cycles and axi_rst_n for at least 8
axi_clk cycles, so both can come from one reset sequence of 15.2 ns. The two
resets may be asserted and released in any order.

Every operand source and the result receiver share rst_n with the block. After
a core reset each operand source starts again at the first beat of a block,
because the block discards every queued operand beat. A core reset ends a run
without a result, and an AXI reset alone lets a run finish.

7 Scan
======

The block has 16 scan chains from scan_in[n] on the west edge to scan_out[n]
on the east edge. Chain 4r + s passes chain s of the four tiles of row r, then
a share of the top's own flops. In the shift mode scan_en is 1 and every clock
gate is open, and in the func mode scan_en is held at 0. The chain lengths are
given in the following table (chain descriptions of the final layouts, R35
and R66, whose lengths the scan shift simulation confirmed on every chain).
The 8 spare flops of each tile and the 58 spare flops of the top are on no
chain.

==========  ======  =====================================  ====================
Level       Chains  Scan cells a chain                     Shift at 100 MHz
==========  ======  =====================================  ====================
dpa_tile    4       558                                    5.6 us
isobar_dpa  16      2,632 to 2,633, of which 2,232 in the  26.3 us
                    tiles and 400 to 401 in the top
==========  ======  =====================================  ====================

Chain 15 passes from the clk flops to the axi_clk flops through one lockup
latch, which is transparent while clk is low and adds no shift cycle. The
chain description gives each chain's order and whether its output is true or
inverted.

8 Power
=======

8.1 Grid and static drop
------------------------

The block's grid has vertical straps on M9 at a pitch of 6 um for each rail,
horizontal straps on M8, and via stacks down to the tiles' M5 straps. The
static drop figures assume the chip's bumps as ideal sources on the M9
straps at a pitch of 50 um for each rail, at the points given in the
following table (the sign-off configuration of the top, section Power).

=====  ======  ==============================================  ===============================
Rail   Points  x (um)                                          y (um)
=====  ======  ==============================================  ===============================
VDD    30      23.78, 77.78, 125.78, 173.78, 227.78, 275.78    25, 75, 125, 175, 225
VSS    25      50.78, 98.78, 152.78, 200.78, 248.78            50, 100, 150, 200, 250
=====  ======  ==============================================  ===============================

The measured static drops are given in the following table. The drops of the
two levels add, so the block's drop from the M9 straps to the tiles' cells is
at most 2.34% (VSS, 16.4 mV of the 0.7 V that the analysis applies), within
the 3% of the specification. The chip's own drop to the M9 straps comes on
top of it.

===================================  =====  =====  =====  =========
Level                                VDD    VSS    Limit  Run
===================================  =====  =====  =====  =========
isobar_dpa, M9 sources to tile M5    1.70%  1.73%  2.0%   R71
dpa_tile, M5 straps to its cells     0.60%  0.61%  1.0%   R35
===================================  =====  =====  =====  =========

8.2 Power
---------

The block's standard-cell power at TT (0.7 V, 25 C) is 189.30 mW at full
load in FP8 and 6.13 mW with every stream idle, a ratio of 3.2% (own check,
R66). The activity comes from the workload run of the testbench on both
levels' final netlists, without cell delays, so glitch power is left out. The full-load window covers the
steady FP8 results, and the idle window 600 cycles with every stream idle and
no register access.

In the idle window the testbench changes the data pins of the idle streams
every cycle. Of the idle power, 1.4 of 6.1 mW is spent in the port buffers
(0.4 mW) and the top's hold buffers (1.0 mW), of which 2,092 stand behind
these inputs, up to the FIFO registers, whose clock is gated (run R66). A
source that holds its data while valid is low draws less.
The split of the power between the tiles and the top is given in the
specification, section 10.2.
