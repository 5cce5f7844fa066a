=====================================
Release 1.2 runs (R34 to R38)
=====================================

Release 1.2 adds planned spare cells to both levels, so that a fault found
after the masks can be mended in the metal layers alone, and mends the
findings of release 1.1's review: the tile's input budget that the top did
not keep, routes that closed only at a second call, the top's DRC windows
never drawn, the correlation's largest optimistic offset and the hold delay
behind the operand inputs. The RTL stays frozen at commit ``3cadd41``, and
the testbench equals its locked copy. The locked limits and the four goals of
release 1.1 are unchanged: the tile's cell area at most 2,200 um2 and its
power at most 3.50 mW, the top's cell area at most 4,950 um2 and its power at
most 67.0 mW. The spares count against them.

R34: development builds
=======================

Each finding was first built alone, on the flow of release 1.1, in a build
folder of its own, and judged by the flow's reports, the own checks and parts
of sign-off. The builds are named by letter.

======  ==================================================  =================================================================
Build   Change                                              Result
======  ==================================================  =================================================================
R34a    spare clusters at both levels (specification,       tile 2,191.3 um2, 3.440 mW, sign-off setup +10.4 ps SS, hold
        section 9.6)                                        +11.5 ps FF; top 4,295.0 um2, +66.4 ps, +11.6 ps; sign-off's
                                                            structure, equivalence, RTL, crossing and placement checks
                                                            passed with no entry for the spares
R34a'   the same, with the spares placed right after        302 tile cells moved by the legalizer, another clock tree
        global placement, ahead of legalization             (171 buffers for 111), tile setup -9.7 ps at a root gate's
                                                            enable; not taken
R34b    the top's copy of the tile's views holds a_data,    flat tile pins at FF 34.1 ps (release 1.1) to 81.5 ps; 3,690
        b_data and ctl to the 40 ps budget (section 11.2)   hold cells ahead of stage 0, none at tile pins; top 4,466.0
                                                            um2, sign-off setup +52.1 ps SS, hold +11.0 ps FF
R34c    each operand input bit's hold delay once behind     hold cells behind the input ports 4,317 (306.9 um2) to 2,759
        its port buffer, before hold repair (section        (213.5 um2); sign-off hold +12.1 ps FF, setup +30.1 ps SS,
        11.2.1)                                             port-register skew 40.2 ps; top 4,468.4 um2
R34d    the south-east corner spread by a partial           corner 1,457 cells at 61.4% to 1,048 at 48.2%; every route
        blockage and the drain's last two rows in regions   closed at its first call; flow setup at SS alone +58.2 to
        of their own; one router call a route               +45.9 ps; top 4,862.6 um2. Two other settings of the change
                                                            stopped at the slow check (-7.8 and -27.2 ps at SS alone)
R34e    R34b and R34c together, without R34a and R34d       flow stopped at the slow check: setup at SS alone -5.0 ps
                                                            after the fast hold round, from u_drain.row_valid[1] to
                                                            u_drain.res_data[104] through three hold cells ahead of D
======  ==================================================  =================================================================

The correlation's cause (specification, section 11.4) was found on the
layouts of release 1.1 with ``make correlate-parasitics``, before these
builds, and the top's setup floor at SS alone rose from 29 to 31 ps.

In R34e the flow's setup at SS read +31.5 ps after detailed routing and
-5.3 ps after the top's ECO round, whose worst path ends in three hold cells
(HB3xp67, HB2xp67 and HB1xp67, 124 ps at SS) ahead of the res_data register,
behind about 600 ps of the drain's buffered row select. Which round placed
each of the three was not traced. With the drain's rows 2 and 3 in regions
beside their tile rows (R34d), the merged flow's ECO round found no miss to
mend and the slow check read +36.6 ps (R35).

R35: release 1.2 build and whole sign-off
=========================================

The four changes merged, with the spares placed after the corner is spread
and kept out of it. ``make THREADS=8 tile-final tile-views tile-gds
top-tile-views top-final top-gds``, then the own checks, then ``signoff run``
on the tile and on the top.

- Flow: the tile's ECO stage read +9.8 ps of setup and +11.4 ps of hold; the
  top's slow check +36.6 ps of setup at SS alone (floor 31 ps) and the fast
  hold round +13.8 ps of hold at FF. Every detailed route of both levels
  closed at its first call: the tile's route and ECO route, and the top's
  route and the fast hold round's route; the top's ECO round had no miss to
  mend and did not route (``make check-router-calls``).
- The own checks all passed. The flat check first could not run: the spare
  flops, whose clock pins are tied, gave every tile an infinite mean clock
  arrival. It now leaves them out and stops on any other register without a
  clock arrival.
- **SIGNOFF PASS dpa_tile**, 27 checks: cell area 2,191.3 um2, power 3.4398
  mW, setup +10.4 ps at SS, hold +11.5 ps at FF in func and shift,
  port-register skew 8.3 ps, clock slew 28.0 ps at TT, static drop 0.61%.
  Its DRC draw ran the deck on 36 of the tile's 42 windows with no judged
  marker, and its mutants were caught as in release 1.1.
- The top's whole run passed every check but the record: its cell area,
  4,775.8 um2, lay more than 2% from the 4,538.7 um2 of release 1.1 in
  ``runs/signoff.csv``. The top's figures: power 63.42 mW with each tile at
  3.44 mW, setup +26.6 ps at SS, hold +13.0 ps at FF in func and shift,
  port-register skew 40.8 ps (limit 47.6), clock slew 36.6 ps at TT, static
  drop 1.73%. Its worst setup path at SS runs from the a_valid[0] port to the
  enable of entry 3's clock gate in u_fifo_a0; the scan path from
  ``scan_lockup_15`` into the AXI4-Lite registers, the worst of release 1.1,
  reads +104.7 ps. ``signoff run --only
  placement,size,slack,power,routing,constrained,exceptions,bench --record``
  then renewed the record of both levels from these layouts.

The top's hold buffers rose from 7,385 (494.8 um2) to 9,986 (725.9 um2).
3,782 of them stand ahead of stage 0 of the operand chains, the delay that
holds the tile pins to the budget (R34b). 2,920 stand between registers,
against 1,112 in release 1.1, and 2,353 of those are ahead of the D pins of
the FIFOs' issue registers. In the flat check's clock arrivals at FF, the
entries or the read pointer of each of these FIFOs are clocked 13 to 28 ps
before its issue registers; in u_fifo_a2, which has 62 such cells, they are
not. The clock-gate hoisting of the top moves these branches with the
placement, as R28 of release 1.1 showed, and was not changed in this
release.

R36: DRC draws
==============

``signoff run signoff/isobar_dpa.toml --only drc --seed N`` ran with seeds 31
to 43 on the top's layout of R35, each with its own output folder and three
cores, up to five side by side beside other work. Each draw ran the deck on
162 of the die's 810 windows, in 28 to 32 minutes. With R35's own draw,
fourteen draws covered 587 distinct windows; the new windows per
draw fell from 73 to 15. No draw found a marker outside the rules that
stock blocks break too, which the command does not judge.
``runs/excerpts/drc_draws_isobar_dpa_1_2.txt`` lists each draw's windows by
the centre of its clip, and each of the 223 windows that no draw
covered by its column and row in a grid of 30 x 27 cells from the lower left,
with the top-level signal nets routed through it, their wire length there and
the share of it that tiles cover (``scripts/drc_windows.py --def
--tile-lef``). 207 of them lie at least half over a tile, whose inside the tile's own draws check, though not with the top's wires above it. Of the other 16, twelve lie in channels and the north halo with up to 80 top-level nets each, and four in the east margin (column 29) with 23 to 189 nets. These windows were not checked. The release
run's draw (R38) took the same windows as R35's, since its layout is the
same.

A draw with seed 11 on the tile's layout of R35 took the six windows that
R35's own draw left, so that the two covered all 42
(``runs/excerpts/drc_draws_dpa_tile_1_2.txt``), with no judged marker.

R37: correlation
================

``make correlate`` and ``make correlate-parasitics`` on the layouts of R35,
against the timing folders of its whole runs. The figures are in the
specification, section 11.4, and the reports in
``runs/excerpts/correlation_isobar_dpa_1_2.txt``,
``correlation_isobar_dpa_1_2.parasitics.txt`` and
``correlation_dpa_tile_1_2.txt``. The most optimistic setup offset of the
top is +12.4 ps among sign-off's 20 worst and +13.1 ps over all endpoints,
within the +19.4 ps of R32 that sets the floor of 31 ps, so the margins
stand. ``make chain-links`` on the same layouts counts 63 tile links and 193
top links with more than 10 ps of clock skew at FF.

R38: release 1.2
================

``make release THREADS=8`` ran on a fresh clone of commit ``9db767d`` that
stood beside the project's locked limits, as CI's checkout does, with an
empty build folder and an empty HOME. It rebuilt both levels from synthesis
to GDS and views, ran every own check and the hand-off with its model, LEF,
SDC and spare checks, and then ``signoff run --release`` at the tile and at
the top. It took 38 minutes 29 seconds, beside a CI run on another clone of
the same commit, and its largest process peaked at 6,799,604 kB (6.5 GiB).

- **SIGNOFF PASS dpa_tile**: 28 checks passed, the lock and the goals
  included.
- **SIGNOFF PASS isobar_dpa**: 30 checks passed, the lock, levels, the record
  and the four goals included.

Every route of both levels closed at its first call, as in R35. The final
DEF, GDS and netlists of both levels equal those of R35 byte for byte
(SHA-256), so the DRC draws of R36 stand for the release's layout. The
console output is in ``runs/excerpts/release_dpa_tile_1_2.txt`` and
``release_isobar_dpa_1_2.txt``, and the own checks' verdicts in
``own_checks_1_2.txt``.

A first release run on commit ``9b02e9e`` gave the same two passes and the
same layouts (39 minutes 14 seconds), but ``.ci/run`` on that commit failed
at the tile's floorplan check, which took the tile's 8 spare flops for scan
flops on no chain; neither ``make signoff`` nor ``make release`` runs that
check. Commit ``9db767d`` makes it count the spare flops apart, as the scan
shift check does, and changes nothing else. ``.ci/run`` on a fresh clone of
``9db767d`` with an empty HOME then passed in 19 minutes 41 seconds
(``runs/excerpts/ci_1_2.txt``). Release 1.2 is commit ``9db767d``.

Release 1.1 against release 1.2
===============================

The main figures of both releases are set side by side in the following
table. Release 1.1 is runs R27 to R33; release 1.2 is runs R35 to R38.

==========================================  ==========================  ==========================
Figure                                      Release 1.1                 Release 1.2
==========================================  ==========================  ==========================
Tile cells without taps (sign-off)          15,451, 2,186.9 um2         15,477, 2,191.3 um2
Tile spare cells                            none                        48, 6.5 um2 (4 clusters)
Tile registers and logic                    2,232, 814.3 um2 and        2,232, 813.8 um2 and
                                            11,872, 1,252.9 um2         11,877, 1,253.1 um2
Tile hold buffers                           552, 32.3 um2               530, 31.0 um2
Top cells without taps (sign-off)           29,392, 4,538.7 um2         32,230, 4,775.8 um2
Top spare cells                             none                        192, 25.9 um2 (16 clusters)
Top registers and logic                     6,411, 2,366.1 um2 and      6,411, 2,362.3 um2 and
                                            5,380, 543.7 um2            5,258, 529.9 um2
Top hold buffers                            7,385, 494.8 um2            9,986, 725.9 um2
\  behind input ports                       4,317, 306.9 um2            2,762, 243.7 um2
\  on chain links                           326, 19.1 um2               522, 31.1 um2
\  into tile pins                           1,630, 99.9 um2             3,782, 272.1 um2
\  between registers                        1,112, 68.8 um2             2,920, 178.9 um2
Top operand and result chains (planned)     4,032, 395.6 um2            4,032, 395.6 um2
Top operand and result repeaters            1,622, 198.9 um2            1,124, 147.1 um2
Top clock tree buffers and gates            395, 115.1 um2              417, 118.6 um2
Block cells                                 276,608                     279,862
Tile power at TT (sign-off)                 3.446 mW                    3.440 mW
Top power at TT with tiles (sign-off)       63.58 mW                    63.42 mW
Top's own cells at TT (sign-off)            8.44 mW                     8.39 mW
Block power at TT, full load (own check)    189.44 mW                   189.57 mW
Block power at TT, idle (own check)         6.43 mW                     6.13 mW
Idle-to-load ratio (own check)              3.4%                        3.2%
Tile setup SS, hold FF (sign-off)           +10.2, +10.8 ps             +10.4, +11.5 ps
Top setup SS, hold FF (sign-off)            +40.6, +11.6 ps             +26.6, +13.0 ps
Flat setup SS, hold FF func and shift       +30.3, +11.1 ps             +24.7, +11.4 ps
Earliest data at tile pins, FF (flat)       34.1 ps (a_data, budget     87.1 ps (b_data)
                                            40 ps)
Stall paths, worst setup SS and hold FF     +406.6, +180.0 ps           +405.6, +180.4 ps
Clock insertion SS, FF (own check)          392.5, 238.4 ps             400.9, 249.8 ps
Clock skew SS, FF across the hierarchy      68.4, 43.7 ps               83.0, 49.4 ps
Port-register skew, tile and top, SS        8.4, 39.0 ps                8.3, 40.8 ps
Static drop, tile and top (sign-off)        0.61%, 1.73%                0.61%, 1.73%
Chain links over 10 ps of skew at FF        64 tile, 65 top             63 tile, 193 top
Correlation offsets, sign-off's 20 worst    tile setup -9.2 to -1.0,    tile setup -7.2 to -0.6,
                                            hold +0.1 to +0.5; top      hold -0.0 to +0.7; top
                                            setup -30.1 to +17.6, hold  setup +1.3 to +12.4, hold
                                            +0.3 to +3.2 (R32)          +0.1 to +0.9 (R37)
Router calls a route                        top ECO rounds up to two    one each, every route of
                                            (seed retry)                both levels (R35)
South-east corner of the east margin        1,457 cells, 61.4%          1,037 cells, 42.6%
Top DRC windows drawn                       493 of 810 (R29, R30, R33)  587 of 810 (R35, R36)
Tile DRC windows drawn                      42 of 42 (R27, R30)         42 of 42 (R35, R36)
==========================================  ==========================  ==========================
