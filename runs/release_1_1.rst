=====================================
Release 1.1 runs (R27 to R33)
=====================================

Release 1.1 recovers the hold buffering and the operand and result repeaters
of release 1.0 by flow, constraint and scan work. The RTL stays frozen at
commit ``3cadd41``, and the testbench equals its locked copy. The locked
limits hold four goals for this release: the tile's cell area at most 2,200
um2 and its power at most 3.50 mW, the top's cell area at most 4,950 um2 and
its power at most 67.0 mW.

R27: tile
=========

The tile's flow took four changes (commit ``2f2af6e``). The scan chains are
ordered by clock branch once the tree stands, hold repair may use the kit's
hold cells, the a_data, b_data and ctl pins carry a minimum input delay of
40 ps in both modes, and the routed sessions extract with the kit's via
resistances.

- A first build with the ECO round's margins of release 1.0 (2 ps) came to
  2,170.1 um2 with 260 hold buffers, but the flow read only +0.7 ps of hold
  and +9.1 ps of setup after detailed routing.
- With the ECO round run to the margins of the specification, section 11.4
  (setup 12 ps, hold 11 ps, both corners loaded), it added 292 hold cells and
  came to 2,186.9 um2. ``--only slack,electrical,clocks`` gave setup +10.2 ps
  at SS and hold +10.8 ps at FF, and ``--only power,ir`` 3.4458 mW.

The whole run, ``signoff run signoff/dpa_tile.toml --record``, gave
**SIGNOFF PASS dpa_tile** with 27 checks in 8 minutes 48 seconds, both goals
met. The pending rows of the tile's goals were removed before it. The tile's
chain links with more than 10 ps of clock skew at FF fell from 528 to 64
(``make chain-links``, on the final layouts of R19 and R27).

R28: top, attempts
==================

Each attempt was built by the flow and judged at its stages and by parts of
sign-off or by the project's own checks. The layouts are named by letter.

==========  ====================================================  ==========  ==================================================
Attempt     Change                                                Cells um2   Result
==========  ====================================================  ==========  ==================================================
R28a        chains by clock branch, hold cells, via               5,263.4     hold buffers 1,001.8 to 444.8 um2; repeaters grew
            resistances                                                       to 1,309.2 um2; not signed off
R28b        planned operand and result chains, all nets kept      4,264.2     electrical failed: 10 pins over 320 ps of slew at
            from repair                                                       SS, behind the result chains' last stages
R28c        the result chains' last nets left to repair           4,518.5     setup +30.2 ps SS, hold +11.7 ps FF, electrical
                                                                              passed (``--only slack,electrical,clocks``)
R28d        synthesis against a view of the tile made from its    4,593.7     whole run stopped: port-register skew 94.3 ps at
            port budgets; gate lateness against the top's own                 SS (limit 47.6), and 44 router violations left by
            registers, taken each round                                       the fast hold round in the south-east corner
R28e        placement against the budget view too                 n/a         flow stopped: setup +18.2 ps at SS alone, below
                                                                              the floor of 23 ps
R28f        the top's own mean taken once; ECO routes repeated    n/a         clock skew across the hierarchy 188.4 ps at SS
            with other seeds                                                  (own check, limit 120)
R28g        hoisting as in release 1.0, synthesis on the          n/a         clock skew 191.5 ps at SS
            budget view
R28h        moves undone where they did not help                  n/a         flow stopped: setup -61.1 ps at SS alone after the
                                                                              fast hold round (b_valid to the write pointers)
R28i        synthesis on the tile's own view again                n/a         clock skew 127.0 ps at SS, flat hold +11.1 ps
R28j        no move that would come over 15 ps early              n/a         flow stopped: setup +11.9 ps at SS alone (res_data)
R28k        delay buffers ahead of gates left over 15 ps early    4,538.7     clock skew 68.4 ps SS, 43.7 ps FF; flat setup
                                                                              +30.3 ps, hold +11.1 ps; built into R29
==========  ====================================================  ==========  ==================================================

The router's last violations in R28d lay in the crowded south-east corner of
the east margin, where the drain, the register file and their hold cells meet
(1,351 cells in 18 x 20 um, as in release 1.0). A second call of the router
cleared them with another seed, and the ECO rounds now route again with seeds
1 and 2 and stop the flow if violations remain. R28d to R28h show that the
top's clock-gate hoisting is sensitive to the placement: the budget view of
the tile moved the FIFOs so that gates of B FIFO 1 and 3 were hoisted three
times and came 80 to 100 ps early. R28e, R28f, R28g, R28h and R28j are the
three ways of making synthesis and hoisting independent of the tile's views
that were tried; none held the clock and timing targets, so the flow keeps
the tile's own views for synthesis and hoisting and mends the overshoot
with delay buffers (R28k).

R29: top whole run
==================

``signoff run signoff/isobar_dpa.toml --record`` on the layout of R28k.

It gave **SIGNOFF PASS isobar_dpa** with 29 checks in 21 minutes 47 seconds,
levels and the four goals passed, and recorded its figures in
``runs/signoff.csv``. The top's cells without taps came to 4,538.7 um2 and its
power to 63.58 mW, with each tile at the 3.446 mW of R27. Setup is +40.6 ps at
SS and hold +11.6 ps at FF, the port-register skew 39.0 ps at SS (limit
47.6), the clock slew 36.7 ps at TT and the static drop 1.73% (limit 2.0%).
Its DRC draw ran the deck on 162 of the 810 windows with no judged marker,
and its mutants were caught 30 of 30 and 18 of 20. The console output is in
``runs/excerpts/signoff_isobar_dpa.txt``. The pending rows of the top's goals
were removed before it, and ``signoff/pending`` is empty.

R30: top DRC draws
==================

``signoff run signoff/isobar_dpa.toml --only drc --seed N`` ran with seeds 21
to 26, each with its own output folder and three cores, two side by side,
beside other work, on the layout of R29. Each draw ran the deck on 162 of the
die's 810 windows, in 33 to 34 minutes. With R29's own draw and the release
run's (R33, whose layout equals R29's and whose draw took the same windows as
R29's), eight draws covered 493 distinct windows. No draw found a marker
outside the twelve rules that stock blocks break too (LIG.LISD.S.7,
LIG.S.4-5, M1.S.2, M4.S.3, M4.S.4, M4.S.5, M5.S.5, V0.S.1, V2.M3.AUX.2,
V4.M5.AUX.2, V5.M6.AUX.2 and V7.M8.AUX.2), which the command does not judge.
``runs/excerpts/drc_draws_isobar_dpa_1_1.txt`` lists each draw's windows by
the centre of its clip, and the 317 windows that no draw covered by their
column and row in a grid of 30 x 27 cells from the lower left, as
``scripts/drc_windows.py --die`` finds them. The 317 were not checked. 278 of
them lie over the tiles, whose own layout the tile's draws check, though not
with the top's wires above it. A draw with seed 11 on the tile's layout of
R27 took the six windows that R27's own draw left, so that the two covered all
42 (``runs/excerpts/drc_draws_dpa_tile_1_1.txt``), with no judged marker.

R31: own checks
===============

``make own-checks-excerpt`` ran every own check on the layouts of R27 and R29
and wrote their verdicts to ``runs/excerpts/own_checks.txt``, with paths from
the project's root. Every check passed. ``make check-flat-timing`` also
wrote the earliest data at each tile's operand and control pins against the
early clock arrival at its registers (specification, section 11.2).

R32: correlation
================

``make correlate`` on the layouts of R27 and R29, against the timing folders
of their whole runs. The figures and the margins derived from them are in the
specification, section 11.4. The largest optimistic offset in the top's
setup, +17.6 ps on a scan path into the AXI4-Lite registers, raised the
floor of setup at SS alone after the fast hold round from 23 to 29 ps. The
layout of R29 read +58.2 ps there, so the new floor changes nothing in it.

R33: release 1.1
================

``make release THREADS=8`` ran on a fresh clone of commit ``9aa8585`` that
stood beside the project's locked limits, as CI's checkout does, with an
empty build folder and an empty HOME. It rebuilt both levels from
synthesis to GDS and views, ran every own check and the hand-off with its
model, LEF and SDC checks, and then ``signoff run --release`` at the tile and
at the top. It took 43 minutes 0 seconds, and its largest process peaked at
6.8 GB.

- **SIGNOFF PASS dpa_tile**: 28 checks passed, the lock and the goals
  included.
- **SIGNOFF PASS isobar_dpa**: 30 checks passed, the lock, levels and the four
  goals included.

The lock check was judged and passed. The record check passed at both levels,
and the final DEF, GDS and netlists of both levels equal those of R27 and R29
byte for byte (SHA-256), so the DRC draws of R30 stand for the release's
layout. The console output is in ``runs/excerpts/release_dpa_tile.txt`` and
``release_isobar_dpa.txt``. Release 1.1 is commit ``9aa8585``.

Release 1.0 against release 1.1
===============================

The main figures of both releases are set side by side in the following
table. Release 1.0 is runs R16, R19, R20, R24 and R25; release 1.1 is runs
R27 to R32.

==========================================  ==========================  ==========================
Figure                                      Release 1.0                 Release 1.1
==========================================  ==========================  ==========================
Tile cells without taps (sign-off)          16,400, 2,274.6 um2         15,451, 2,186.9 um2
Tile hold buffers                           1,500, 118.7 um2            552, 32.3 um2
\  behind input pins                        750, 63.4 um2               71, 4.3 um2
\  on chain links                           421, 31.3 um2               46, 2.7 um2
\  between registers                        329, 24.0 um2               435, 25.4 um2
Top cells without taps (sign-off)           39,149, 5,577.8 um2         29,392, 4,538.7 um2
Top hold buffers                            12,331, 1,001.8 um2         7,385, 494.8 um2
\  behind input ports                       6,573, 545.5 um2            4,317, 306.9 um2
\  on chain links                           5,089, 402.4 um2            326, 19.1 um2
\  into tile pins                           59, 4.3 um2                 1,630, 99.9 um2
\  between registers                        610, 49.6 um2               1,112, 68.8 um2
Top operand and result chains (planned)     none                        4,032, 395.6 um2
Top operand and result repeaters            9,674, 1,081.1 um2          1,622, 198.9 um2
Top scan-only buffers on chain links        172, 25.3 um2               173, 18.6 um2
Block cells                                 301,549                     276,608
Tile power at TT (sign-off)                 3.587 mW                    3.446 mW
Top power at TT with tiles (sign-off)       69.95 mW                    63.58 mW
Top's own cells at TT (sign-off)            12.56 mW                    8.44 mW
Block power at TT, full load (own check)    205.75 mW                   189.44 mW
Block power at TT, idle (own check)         8.74 mW                     6.43 mW
Idle-to-load ratio (own check)              4.2%                        3.4%
Tile setup SS, hold FF (sign-off)           +10.4, +7.3 ps              +10.2, +10.8 ps
Top setup SS, hold FF (sign-off)            +63.4, +5.2 ps              +40.6, +11.6 ps
Flat setup SS, hold FF func and shift       +17.8, +6.9 ps              +30.3, +11.1 ps
Stall paths, worst setup SS and hold FF     +349.3, +204.5 ps           +406.6, +180.0 ps
Clock insertion SS, FF (own check)          396.8, 242.5 ps             392.5, 238.4 ps
Clock skew SS, FF across the hierarchy      54.6, 35.2 ps               68.4, 43.7 ps
Port-register skew, tile and top, SS        8.3, 30.5 ps                8.4, 39.0 ps
Static drop, tile and top (sign-off)        0.77%, 1.85%                0.61%, 1.73%
Chain links over 10 ps of skew at FF        528 tile, 1,923 top         64 tile, 65 top
Correlation offsets, sign-off's 20 worst    tile setup -13.5 to -2.7,   tile setup -9.2 to -1.0,
                                            hold -0.5 to +1.1; top      hold +0.1 to +0.5; top
                                            setup -27.5 to +11.4, hold  setup -30.1 to +17.6, hold
                                            +2.8 to +4.8 (R16)          +0.3 to +3.2 (R32)
Top DRC windows drawn                       453 of 810 (R20, R24)       493 of 810 (R29, R30, R33)
Tile DRC windows drawn                      42 of 42 (R19, R23)         42 of 42 (R27, R30)
==========================================  ==========================  ==========================

The hold buffers between registers grew in both levels, because the ECO
rounds now repair to the margins of section 11.4 of the specification; they
are counted in the figures above, within the goals.

CI on release 1.1
=================

``.ci/run`` on a fresh clone of commit ``5c711d3``, with an empty HOME,
passed in 22 minutes 15 seconds. It holds the code of the release commit
``9aa8585``, with the run records of release 1.1.
