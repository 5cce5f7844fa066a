=====================================
Release 1.4 runs (R41 to R71)
=====================================

Release 1.4 was planned as a base-layer revision of the top: release 1.3's
change carried into the RTL, the hold cells that release 1.2 added at the
FIFOs and the tile pins taken back at their cause, and spares placed where a
metal change needs them. The tile is not touched and rebuilds byte for byte
(its final DEF and netlist equal R35's). The revision was first built on
main as R50 and signed off in whole: sign-off failed the top's cell area
goal, its port-register skew of clk, one slew and the record, and the
project's FIFO skew check failed in two FIFOs. The clock fixes of R53 to
R62 brought the port-register skew, the slew and the skew across the
hierarchy within their limits, and R63's trim of the operand ports' hold
cells brought the cell area under its goal: the whole sign-off of the top
gives SIGNOFF PASS on R63. The project's FIFO skew check still failed in
three FIFOs there, so ``make release`` stopped at the own checks. R64 to R66
align each FIFO's clocks in the fast hold round on the routed top and read
the constraints after the wires in the ECO round and the slow check: every
FIFO meets the bound, and the whole sign-off of the top passes on R66. The
release run R67 on commit ``c1e0830`` gave SIGNOFF PASS --release at both
levels. The builds and their figures follow.

R41: the folded RTL
===================

Release 1.3's RTL patch went into ``rtl/`` as it stood, and the locked bench
into ``tb/``. The tile's files, ``dpa_pkg.sv`` among them, are byte-equal to
release 1.2's. Sign-off's lock, design, bench (16 of 16), coverage and
mutants checks passed on the folded RTL at the top, and the tile's whole
run passed (R50). The ECO stage left ``make signoff``, ``make release`` and
CI; its scripts and fail-once cases stay, with the patch folder and the
start layout as make variables.

R41 to R50: the base layers built again
=======================================

Each build ran ``make top-final`` on the folded RTL, with the tile of release
1.2 rebuilt byte for byte. The builds and their results are given in the
following table, failed attempts included. The flow's setup at SS alone after
the fast hold round must reach the 31 ps floor of section 11.4 of the
specification, or the flow stops.

======  ==================================================  ===============================================================
Build   Change against release 1.2's flow                   Result
======  ==================================================  ===============================================================
R41     none (the folded RTL alone)                         stopped at the slow check, -1.5 ps: a_valid[2] into
                                                            u_fifo_a2.count[2] through HB1, HB3 and HB2 hold cells that
                                                            left the entry gates' enables 32 ps above their need at FF
R42     FIFO clock balance to each FIFO's latest group,     the balance chased its own overshoot (one BUFx2 gave 23 to 30
        tile pin step (target 9 ps), valid ports in the     ps at SS) and moved four FIFOs 25 to 30 ps late; the port
        port hold step                                      budgets' reference register came out 62 ps after the mean,
                                                            setup at 4_cts -37.4 ps, and the ECO round's repair on the
                                                            routed database left 6,877 router violations
R43     R42 with the balance to the issue register, the     the tree builder hung the B FIFOs' branch on a leaf buffer in
        constraints read after the session's parasitics     the south-east corner, and with the new clusters at placement
        (as sign-off reads them after its SPEF), and 32     FIFO b2 came 70 ps after the mean at SS; the fast round
        spare clusters at placement                         stopped on an insertion before a kept net (fixed since)
R44     R43 with 28 clusters (no south strip clusters)      stopped at the slow check, -23.0 ps: the ECO round, which a
                                                            tile pin below 0 ps had started, buffered the c_data wires to
                                                            the drain with BUFx2 on long wires
R45     R44 with the tree builder's late buffers moved      stopped: gates were hoisted onto the moved branches, and the
        up a level like late gates                          B FIFOs' gates came out 100 ps late
R46     R44 with buffers that the tree hung on a far leaf   stopped: 13 buffers moved, the mean arrival fell, and the
        buffer taken from the leaf's own driver             hoisting then left the A FIFO gates up to 166 ps late
R47a    release 1.2's clock flow, 16 clusters, tile pin     passed the slow check at +31.9 ps; top cells 4,678.0 um2,
        step (target 9 ps), ECO round not started by the    hold cells 599.4 um2
        tile pins
R47b    R47a with 28 clusters at placement and hold         stopped at the slow check, -25.7 ps in the ECO round: the
        rounds that keep setup at SS above the floor        drain's last-row gate, hoisted twice, meets res_ready 80 ps
                                                            late at 4_cts
R47c    R47a with hold rounds that keep setup above the     passed at +56.4 ps; top cells 4,738.6 um2, hold cells 659.4
        floor                                               um2; sign-off hold at FF +0.9 ps at a tile pin (see below)
R48     R47a with the constraints read after the            stopped: b_valid into u_fifo_b2.write_pointer[0] took four
        parasitics, the FIFO balance, port hold cell        HB4 at routing, setup -14.6 ps, and the ECO round's route
        delays 3.5 ps longer, 13 clusters after the tree    left 7,431 violations
R48b    R48 without reading the constraints later           stopped at the slow check, -20.2 ps: a_valid[0] into the
                                                            enable of u_fifo_a0's entry gate 2 through a port buffer
                                                            that hold repair had sized to HB1xp67
R49     R48b with the hold rounds of R47c                   stopped at the slow check, -13.8 ps on the same path
R49b    R49 without the FIFO balance                        stopped at the slow check, +30.7 ps (floor 31)
R49c    R47c with the 13 clusters after the tree, release   passed at +34.5 ps
        1.2's port hold cell delays
R49d    R49c with the FIFO balance                          stopped at the slow check, +6.6 ps
R50     R49c with the tile pins aimed at 14 to 17 ps        passed at +42.6 ps; signed off below
R51     R50 with late flops moved up a tree level and       stopped: 254 flops moved, gated ones among them, and the
        a slew margin of 5% in repair                       ECO round's route left 7,411 violations
R52     R51 with ungated flops only, once                   11 flops moved; stopped at the slow check, +19.2 ps: the
                                                            output budgets' reference register changed
======  ==================================================  ===============================================================

Three causes recur in the table. The tree builder hangs the B FIFOs' branch
on a leaf buffer in the south-east corner, so a set of registers there,
among them the B FIFOs' write pointers, comes up to 140 ps after the mean at
FF, where the long wires do not shrink with the cells. Every input path into
such a register takes a long hold chain, and any change that moves those
registers, the FIFO clocks or the port budgets' reference register shifts
the failing path between the valid inputs, the drain's gates and the output
budget. The ECO round on the routed database, once started by a setup miss,
buffers long wires and leaves the route open. The flow of R50 keeps release
1.2's tree and hoisting, and changes only what comes after the tree.

R50: the revision signed off
============================

R50 is ``make top-final`` on main's flow (commit ``2a69f0b``), rebuilt with
the same DEF at 8, 10 and 12 threads. ``signoff run`` passed the tile in
whole (28 checks, setup +10.4 ps at SS, hold +11.5 ps at FF). On the top it
passed 26 checks and failed four:

.. code-block:: text

   FAIL  clocks       port_skew/func/SS/clk 0.075516 ns (at most 0.0476),
                      u_axi_regs.result_held$_SDFF_PP0_/CLK at 0.4242, mean 0.3487;
                      5 of 4542 port registers over (TT 64.5 ps, FF 58.7 ps)
   FAIL  electrical   slew/func/SS and slew/shift/SS: clockgate$_11/SE 0.3204 ns (at most 0.32)
   FAIL  goals        cell_area_um2 4725.8 (at most 4650)
   FAIL  record       wire_length_um 5.6494e+05, recorded as 5.4689e+05

The record row was then written with ``--record`` (``runs/signoff.csv``).
The goal is listed in ``signoff/pending`` after three builds (R47a, R47c,
R50). The own checks passed but ``make check-fifo-skew``. The figures against
release 1.2 (R35) and release 1.3's changed top (R39) are given in the
following table (sign-off unless marked).

==========================================  ====================  ====================  ====================
Figure                                      R35 (release 1.2)     R39 (release 1.3)     R50
==========================================  ====================  ====================  ====================
Top cells without taps                      32,230, 4,775.8 um2   32,230, 4,775.8 um2   30,319, 4,725.8 um2
Hold cells of the top (class table)         9,986, 725.9 um2      9,986, 725.9 um2      7,753, 611.8 um2
\  behind input ports                       2,762, 243.7 um2      same                  3,363, 300.7 um2
\  into tile pins                           3,782, 272.1 um2      same                  2,856, 215.1 um2
\  between registers                        2,920, 178.9 um2      same                  1,205, 76.8 um2
\  on chain links                           522, 31.1 um2         same                  329, 19.4 um2
Other repair cells                          2,654, 261.3 um2      same                  2,585, 267.8 um2
Spare cells of the top                      192, 25.9 um2         192, 20 used          348, 46.9 um2
Setup at SS, top / tile                     +26.6 / +10.4 ps      +26.4 / +10.4 ps      +11.4 / +10.4 ps
Hold at FF, top / tile                      +13.0 / +11.5 ps      +11.2 / +11.5 ps      +5.7 / +11.5 ps
Flat setup SS, hold FF (own check)          +24.7, +11.4 ps       +24.8, +11.4 ps       +1.7, +9.1 ps
Least tile pin, sign-off hold FF            not reported          not reported          +5.7 ps
Least tile pin, flat FF a_data / b_data     87.2 / 87.1 ps        87.1 ps               68.9 / 68.8 ps
Insertion SS / FF (own check)               400.9 / 249.8 ps      400.9 / 249.8 ps      431.6 / 271.7 ps
Skew across the hierarchy SS / FF           83.0 / 49.4 ps        83.0 / 49.4 ps        118.5 / 87.1 ps
Port-register skew, clk at SS               40.8 ps               40.8 ps               75.5 ps
Chain links over 10 ps of skew at FF        63 tile, 193 top      unchanged             63 tile, 76 top
Power at TT, top with tiles                 63.42 mW              63.43 mW              63.64 mW
Idle to load (own check)                    3.2%                  3.2%                  3.4%
IR drop, top                                1.73%                 1.73%                 1.73%
==========================================  ====================  ====================  ====================

The FIFOs' entry to issue register skew at FF of R50 is 4.01, 2.04, 2.27
and 6.75 ps in u_fifo_a0 to a3, 0.77 ps in u_fifo_b0, 31.04 ps in u_fifo_b1
(its entries after the issue register, whose gate the tree hoisted), 7.70 ps
in u_fifo_b2 and 25.48 ps in u_fifo_b3 (its read pointer before the issue
register). Release 1.2 had seven FIFOs 13 to 28 ps apart.

Each unit of the top has its own clusters within 20 um in R50: the register
file three, at 10.71, 8.39 and 2.60 um from its nearest register, with 72
unused spares within 20 um, and the drain, the sequencer, the counters, the
run control, each FIFO and each FIFO group one, at 1.1 to 8.3 um from their
register centroids (specification, section 9.6.1).

``make handoff`` on R50 gave both levels' views with the spare list and its
unit tables, and its model, LEF and hand-off SDC checks passed. Sign-off's
DRC drew 162 of the top's 810 windows on R50 with no judged marker. No further draws were made, since R50 is not a release layout.

R53 to R62: port registers, the scan enable and the clock slew
===============================================================

R50's four sign-off failures had three causes. The tree builder hangs the
south strip's branch on a leaf buffer in the south-east corner, and once the
gates there are hoisted that branch clocks only 11 flops of the ungated
tree, 45 to 75 ps after the mean at SS; five of them are port registers.
The scan enable is held at 0 by case analysis, and the wires of a net held
constant get no estimate, so repair behind the tree never saw the long net
from a BUFx2 to three clock gates' enables (616 ps on estimated wires at
4_cts). The record row was R35's. Each build below ran ``make top-final``
in a build folder of its own, at 6 to 8
threads; ``signoff run --only`` on the timing, clock, electrical, size,
placement, routing and power groups checked the layouts that reached the
end.

======  ==================================================  ===============================================================
Build   Change against R50's flow                           Result
======  ==================================================  ===============================================================
R53     late flops of the ungated tree taken up to two      the ECO round's limit check, with the enable free, found misses,
        levels higher; the enable freed for repair behind   and its repair_design put 927 buffers on 658 long nets; the
        the tree and in the ECO round's limit check         drain's result paths took 220 ps more, slow check -15.2 ps
R53b    R53 with R50's ECO round, which runs repair_design  passed at +39.1 ps; sign-off: port-register skew within its
        only for a missed limit                             limit, the enable's net 347.8 ps (no estimate on it), clock
                                                            slew 75.5 ps at TT at result_held (111 um from its new
                                                            driver), setup +7.9 ps, cell area 4,750.2 um2
R54     R53 with the constraints read after each            slow check -0.1 ps after the same ECO round; R54b with R53b's
        session's wires                                     ECO round: +15.4 ps on rst_n into ``clockgate$_10``, the
                                                            inputs counted from 372 ps as at sign-off; cell area 4,842.5
                                                            um2
R55     R53b with the enable's wires estimated before its   passed at +39.5 ps; sign-off: electrical, port-register skew
        repair                                              and slack pass, clock slew 74.8 ps at TT at result_held,
                                                            setup +10.4 ps, hold +5.5 ps, cell area 4,715.6 um2
R56     R55 with each FIFO's gates hoisted as one, and      slow check -127.0 ps: the tree changed, u_axi_regs.busy_high
        their delay cells counted against the issue gate    came 70 ps late at SS, and the output budgets with it
R57     R55 with a buffer beside a moved flop more than     slow check +22.8 ps: the port budgets' reference register moved
        40 um from its new driver                           from u_fifo_b1's issue registers to one of its entries (410.7
                                                            against 345.5 ps at SS)
R58     R55 with such a flop moved to the nearest net of    slow check +0.7 ps on a_valid[0] into an entry gate of
        the tree within 40 um                               u_fifo_a0; held_clear_seen went onto a net that the clock
                                                            stage read 10 ps early and R55's routed layout 64 ps early
R59     R57 with the constraints read after the wires, the  the ECO round started on a setup miss and left 2,631
        slow check's floor set to 0 as a probe              violations in its route
R60     R57 with a FIFO's issue gate moved only with one    slow check -25.5 ps on b_data into u_fifo_b2's entries: the
        of its entry gates                                  hoisting of the other gates changed
R61     R55 with a flop that is its buffer's only load      slow check +29.0 ps on b_valid[2] into an entry gate of
        moving up with the buffer, always                   u_fifo_b2
R62     R55 with that only where the flop would lie more    passed at +60.8 ps; whole sign-off below
        than 60 um from its new driver (result_held)
R63     R62 with the operand ports' hold cells trimmed in   passed at +60.8 ps; 1,413 cells removed behind 1,088 ports;
        the fast hold round, counted from the register      whole sign-off below
        nearest the mean
======  ==================================================  ===============================================================

The flow of R62 is main's (commit ``1932583``). The slow check is the flow's
own setup at SS after the fast hold round, with the constraints read before
the session's parasitics, so the port budgets count from a register picked
on wires without parasitics (specification, section 11.4). That pick moved
in R57 and R60 with changes far from the ports, and the failing path moved
among the same few input paths: a_valid and b_valid into the FIFOs' entry
gates, rst_n into ``clockgate$_10`` and res_ready into the drain's gates.
Reading the constraints after the wires (R54, R59), as sign-off does, made
the flow read those paths as sign-off does, and their +15.4 ps then missed
the floor of 31 ps, whose 19.4 ps of extraction offset came from the long
result wires into the drain.

R62 and R63: the revision on main
=================================

R62 is ``make top-final`` on main (commit ``1932583``); its final DEF is
byte-equal to that of the build made beside it at the same thread count.
``signoff run`` on the top gave SIGNOFF FAIL with 28 checks passed, the cell
area goal open (4,728.7 um2 against 4,650, then listed in
``signoff/pending``) and the record failed on setup and wire length, since
the row was R50's. With the row written again with ``--record``, a second
whole run gave SIGNOFF OPEN, the area goal alone open.

The ports' hold cells of R62 read 46.9 to 78.3 ps at FF counted from the
register nearest the mean, 19.1 ps later than the flow sessions' pick
(specification, section 11.2.1). R63 (commit ``9419a5b``) trims them in the
fast hold round to the port step's target of 16 ps; a trial at the round's
margin of 12 ps on R62's layout left the least port at 9.7 ps at FF. R63's
final DEF equals that of the build made beside it. Its record row was
written with ``--record``, the area goal left ``signoff/pending``, and the
whole run of the top gave SIGNOFF PASS with 30 checks
(``runs/excerpts/signoff_isobar_dpa_1_4.txt``). The tile is R35's, byte for
byte, and its whole run of R50 stands. The own checks of R62 and R63 all
passed but ``make check-fifo-skew`` (``runs/excerpts/own_checks_1_4.txt``,
R63). The figures are given in the following table (sign-off unless
marked).

==========================================  ====================  ====================  ====================
Figure                                      R50                   R62                   R63
==========================================  ====================  ====================  ====================
Top cells without taps                      30,319, 4,725.8 um2   30,659, 4,728.7 um2   29,246, 4,599.2 um2
Hold cells of the top (class table)         7,753, 611.8 um2      8,156, 626.8 um2      6,743, 497.3 um2
\  behind input ports                       3,363, 300.7 um2      3,825, 323.2 um2      2,412, 193.7 um2
\  into tile pins                           2,856, 215.1 um2      2,866, 215.7 um2      2,866, 215.7 um2
\  between registers                        1,205, 76.8 um2       1,133, 68.4 um2       1,133, 68.4 um2
\  on chain links                           329, 19.4 um2         332, 19.5 um2         332, 19.5 um2
scan_en port buffer and tree                475, 53.1 um2         310, 32.8 um2         310, 32.8 um2
Other repair cells                          2,585, 267.8 um2      2,728, 281.2 um2      2,728, 281.2 um2
Setup at SS, top                            +11.4 ps              +32.1 ps              +32.0 ps
Hold at FF, top (least tile pin)            +5.7 ps               +5.75 ps              +5.7 ps
Hold at SS / TT, top (operand ports)        not recorded          not recorded          +27.0 / +19.7 ps
Port-register skew of clk at SS             75.5 ps (limit 47.6)  39.0 ps               39.0 ps
Port-register skew of axi_clk at SS         58.0 ps (limit 95.2)  76.2 ps               76.2 ps
Worst slew at SS (limit 320 ps)             320.4 ps              258.8 ps              258.8 ps
Worst clock pin slew at TT (limit 60 ps)    43.0 ps               44.8 ps               44.8 ps
Flat setup SS, hold FF (own check)          +1.7, +9.1 ps         +22.7, +10.6 ps       +22.7, +10.8 ps
Least tile pin, flat FF a_data / b_data     68.9 / 68.8 ps        68.7 / 68.9 ps        68.7 / 68.9 ps
Insertion SS / FF (own check)               431.6 / 271.7 ps      381.4 / 233.7 ps      381.2 / 233.7 ps
Skew across the hierarchy SS / FF           118.5 / 87.1 ps       68.3 / 49.3 ps        68.2 / 49.3 ps
Chain links over 10 ps of skew at FF, top   76                    82                    82
Power at TT, top with tiles                 63.64 mW              63.70 mW              63.35 mW
Idle to load (own check)                    3.4%                  3.4%                  3.2%
IR drop, top (VSS)                          1.73%                 1.73%                 1.73%
FIFO skew over 8 ps at FF (own check)       b1 31.0, b3 25.5 ps   b1 29.8, b2 8.9,      b1 29.8, b2 8.9,
                                                                  b3 21.1 ps            b3 21.1 ps
Sign-off of the top, whole run              FAIL                  OPEN (area goal)      PASS
==========================================  ====================  ====================  ====================

Against the bounds of the plan, R63 meets the cell area goal (4,650 um2),
the hold cells (at most 560 um2), the power (at most 63.43 mW), the skew
across the hierarchy (at most 75 ps at SS) and the top's hold bound of
+5.2 ps, and misses the chain links over 10 ps (82 against at most 80), the
tile pins' window (+6 ps, by 0.3 ps) and the FIFO skew (8 ps). Every unit's
own spare clusters lie within 20 um (specification, section 9.6.1). The
chain links were counted by ``make chain-links-top`` on R62 and R63.
``make handoff`` passed on R62 and on R63.

R64 to R66: the FIFO clocks on the routed top
==============================================

The tree stage cannot align the FIFOs' clocks: its estimates of the south
strip's branches missed by up to 50 ps, and any change of u_fifo_b1's clocks
moved the register from which the flow's sessions counted the port budgets
(R48b to R60). R64 and R65 were built from R63's routed layout by ``make
top-final`` with the ECO round and everything after it run again (make's
``-o`` on the stage before), in build folders of their own at 8 threads; R66
is ``make top-final top-gds top-views THREADS=8`` on main (commit
``7a24556``), from the floorplan on, with R63's tile.

======  ==================================================  ===============================================================
Build   Change against R63's flow                           Result
======  ==================================================  ===============================================================
R64     the fast hold round aligns each FIFO's groups at    the first trials stopped on the script (a numbered cell name;
        FF on the extracted wires (section 9.4 of the       then each gate's group was read at the gate's clock pin, so
        specification) and trims the tile pins' cells       only the read pointers took cells); then 12 cells on nine
        over the window; the slow check reads the           groups, and the slow check, reading the inputs from the
        constraints after its wires                         register nearest the mean, stopped at +29.3 ps on a_valid[0]
                                                            into an entry gate of u_fifo_a0 (+34.6 ps on R63's layout so
                                                            read: the alignment takes the mean 4.5 ps later)
R64b    R64 with the ECO round reading the constraints      the ECO round ran for setup (+29.5 ps with both corners),
        after its wires and repairing setup to the floor    resized three cells to +34.6 ps and took 16 hold cells; slow
        and an 8 ps guard (39 ps)                           check +33.9 ps; FIFO skew within 6.8 ps at FF (flat check);
                                                            ``signoff run --only`` on the timing, clock, electrical,
                                                            size, placement, routing and power groups passed, and goals
                                                            failed for want of the bench's figure, which ``--only`` left
                                                            out; least tile pin at sign-off +5.6 ps, 6.3 ps below the
                                                            flow's 11.9 ps
R65     R64b with the fast round mending tile pins below    549 chains mended (451 below 12 ps in R64b), least tile pin
        13 ps (was 12)                                      at sign-off +6.0 ps; the same groups passed, goals again
                                                            unjudged; FIFO skew within 6.8 ps at FF
R66     R65's flow on main, from the floorplan              final DEF byte-equal to R65's; 5_route equal to R63's
======  ==================================================  ===============================================================

The figures of R66 against R63 are given in the following table (sign-off
unless marked).

==========================================  ====================  ====================
Figure                                      R63                   R66
==========================================  ====================  ====================
Top cells without taps                      29,246, 4,599.2 um2   29,282, 4,605.3 um2
Hold cells of the top (class table)         6,743, 497.3 um2      6,767, 501.3 um2
\  behind input ports                       2,412, 193.7 um2      2,092, 179.2 um2
\  into tile pins                           2,866, 215.7 um2      2,766, 208.1 um2
\  between registers                        1,133, 68.4 um2       1,551, 92.9 um2
\  on chain links                           332, 19.5 um2         358, 21.0 um2
Clock tree buffers and inverters            356, 79.8 um2         368, 80.9 um2
Setup at SS, top                            +32.0 ps              +31.7 ps
Hold at FF, top (least tile pin)            +5.7 ps               +6.0 ps
Hold at SS / TT, top                        +27.0 / +19.7 ps      +22.8 / +16.8 ps
Port-register skew of clk / axi_clk at SS   39.0 / 76.2 ps        42.2 / 76.2 ps
Flat setup SS, hold FF (own check)          +22.7, +10.8 ps       +25.5, +11.4 ps
Least tile pin, flat FF a_data / b_data     68.7 / 68.9 ps        69.6 / 69.8 ps
Insertion SS / FF (own check)               381.2 / 233.7 ps      381.3 / 233.7 ps
Skew across the hierarchy SS / FF           68.2 / 49.3 ps        68.2 / 40.2 ps
Chain links over 10 ps of skew at FF, top   82                    88
Power at TT, top with tiles                 63.35 mW              63.34 mW
Idle to load (own check)                    3.2%                  3.2%
FIFO skew at FF, largest (own check)        29.8 ps (b1), three   6.8 ps (a3), none over
                                            over 8 ps
==========================================  ====================  ====================

Against the bounds of the plan, R66 meets the cell area goal, the hold
cells (at most 560 um2), the power (at most 63.43 mW), the skew across the
hierarchy (at most 75 ps at SS), the top's hold bound of +5.2 ps, the tile
pins' window (+6 to +15 ps at the least pin), the FIFO skew (8 ps) and the
port-register skew (42.2 ps of clk at SS against 47.6, at
``u_drain.row_valid[3]``, which the mean's shift puts 3.2 ps further from
it than in R63), and misses the chain links over 10 ps at FF: 88 against at most 80 (82 in R63).
The scan chains are ordered by clock branch at the tree stage, before the
fast round delays nine FIFO groups by 12 to 29 ps, so links between a
delayed group and its neighbours on the chain now read 20 to 30 ps (11
links, 5 in R63). ``make chain-links-top`` counted them on R66.

R69 ordered the chains again by clock branch in the fast hold round, after
the alignment, on R66's ECO layout (``order_segments_by_branch`` on the same
segment heads as the tree stage, 6,414 flops of 17 segments). It did not
help: the chain links over 10 ps at FF came to 91 on its hold round's
layout, since the order rests on each clock net's mean and the links
between nets keep their skew, and the new last flops of four segments drove
the scan_out ports over long wires, so that the slow check stopped at
-5.4 ps on u_fifo_a3.write_pointer[0] into scan_out[6], with 394 ps of slew
on that net. The step is not in the flow.

R67: release 1.4
================

``make release THREADS=8`` ran on a fresh clone of commit ``c1e0830`` (the
flow of ``7a24556`` and R66's record row) that stood beside the project's
locked limits, as CI's checkout does, with an empty build folder and an
empty HOME. It rebuilt both levels from synthesis to GDS and views, ran
every own check and the hand-off with its model, LEF, SDC and spare checks,
and then ``signoff run --release`` at the tile and at the top. It took 40
minutes 31 seconds, beside a whole sign-off run and a DRC draw on R66's
build, and its largest process peaked at 6,726,720 kB (6.4 GiB).

- **SIGNOFF PASS dpa_tile**: 28 checks passed, the lock and the goals
  included.
- **SIGNOFF PASS isobar_dpa**: 30 checks passed, the lock, levels, the record
  and the four goals included.

Every route of both levels closed at its first call. The final DEF and GDS
of the top equal R66's, and the tile's final DEF equals R35's, byte for
byte (MD5), so the own checks of R66 (``runs/excerpts/own_checks_1_4.txt``)
and its whole sign-off (``signoff_isobar_dpa_1_4.txt``) stand for the
release's layouts; the release run's own checks all passed. The console
output of its two sign-off runs is in ``runs/excerpts/release_dpa_tile_1_4.txt``
and ``release_isobar_dpa_1_4.txt``. Release 1.4 is commit ``c1e0830``.

R70: DRC draws on the release layout
====================================

``signoff run signoff/isobar_dpa.toml --only drc --seed N`` ran with seeds 61
to 74 on R66's build, whose final DEF and GDS equal the release run's, three
to six side by side at 3 to 6 threads, each in 23 to 33 minutes. With the
draws of R66's whole run and of the release run R67, which took the same
windows, sixteen draws ran the deck on 627 distinct windows of the die's 810,
with no judged marker; the new windows per draw fell from 85 to 13.
``runs/excerpts/drc_draws_isobar_dpa_1_4.txt`` (``scripts/drc_windows.py``,
with the final DEF and the tile's LEF) lists each draw's windows and each of
the 183 windows that no draw covered, with its top-level nets, their wire
length and the share of it that tiles cover. 170 of them lie at least half
over a tile, whose inside the tile's own draws check, though not with the
top's wires above it. The other 13 lie in the channels and margins: the
south-west corner [0,0] (2 nets), the channel row 20 ([2,20], [9,20],
[13,20], [16,20], [17,20], [19,20] and [21,20], 28 to 58 nets each), [8,2],
[14,7] and [15,14] (44 to 56 nets), and the east margin's [29,6] (106 nets)
and [29,16] (20 nets). These 13 windows were not checked by the kit's deck;
the router's check of the filled final layout found no violation anywhere.

R71: figures for the integration notes
======================================

Main (commit ``84950dc``, release 1.4's flow) was built on a new machine
from an empty build folder with ``make tile-final tile-views tile-gds``,
``make top-tile-views`` and ``make top-final top-gds top-views`` at
``THREADS=8``, and then ``make handoff THREADS=4``. The final DEFs of the
top and the tile equal R66's and R35's byte for byte (MD5), and the pin
tables that ``make doc-pins`` writes from the LEFs equal those of the
integration notes. The run read the figures that R66's records lack:

- ``signoff run signoff/dpa_tile.toml`` in whole: SIGNOFF PASS, 28 checks,
  the tile's figures of R35 (setup +10.4 ps, hold +11.5 ps, 3.440 mW); the
  tile's static drop 0.60% on VDD and 0.61% on VSS.
- ``signoff run signoff/isobar_dpa.toml --only levels,bench,power,ir``, after
  the tile's whole run: power 63.339 mW, each tile at its run's 3.44 mW, and
  static drop 1.70% on VDD (11.9 mV, over u_tile_r3_c0) and 1.73% on VSS
  (12.1 mV, over u_tile_r1_c0), against a supply of 0.7 V.
- ``--only slack,ir``: setup +31.7 ps at SS and hold +6.0 ps at FF, R66's.
  This run and ``--only bench,power,ir``, without the levels check, count
  no power in the tiles (8.30 mW, the top's own cells) and read 1.38% on
  VDD and 0.77% on VSS; these figures describe the top's own cells alone
  and are not the block's.
- The hand-off's SDC check (own check): the least hold slack at FF on the
  operand inputs under the committed constraints, timed with the driving
  cell on the clock ports alone, is +10.8 ps (b_data[390]). The reference
  arrivals folded into the hand-off SDC are 322.9 ps early and 376.5 ps
  late at SS, 194.1 and 226.3 ps at FF, so an SDC resolved at SS asks 128.8
  ps of hold delay too many at FF, and one resolved at FF takes 150.1 ps of
  the operand budget at SS.

The scan chain description gives 2,632 cells on chains 0 and 8 and 2,633 on
the others, with one lockup latch, on chain 15. The console output of the
sign-off runs is in ``runs/excerpts/figures_1_4_r71.txt``.

Release 1.3's hold drop
=======================

Release 1.3's layouts were rebuilt from its commit ``4773b9c`` (``make eco
THREADS=6`` in a worktree of that commit, with the tile of R35), and
``signoff run --only slack`` timed release 1.2's top and the changed top
(R68). They read +26.6 and +13.0 ps on release 1.2's top and +11.2 ps of
hold at FF on the changed one, R35's and R39's figures, in func and shift
alike. Release 1.2's least hold endpoint, the scan input of
``u_drain.row_valid[2]`` at +13.0 ps, stays at +13.0 ps in the changed top.
The new least endpoint is the scan input of
``u_sequencer.run_kblocks[7]``, at +11.2 ps: the change put the used spare
flop ``spare_sequencer_flop_0`` on the chain ahead of it, and its QN drives
that input directly, with 0.2 ps of wire and no hold cell, since a metal
change adds none. The spare flop hangs on ``clkbuf_leaf_38_clk`` at 194.3 ps
and the register behind the sequencer's command gate at 212.0 ps at FF, so
the capture comes 17.7 ps after the launch, and the flop's own 30.4 ps of
clock to output leaves +11.2 ps after the 8 ps of uncertainty and the hold
time. The drop is that link's; release 1.2's least endpoints keep their figures.
