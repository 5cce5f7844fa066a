=====================================
Closure and release runs (R16 to R26)
=====================================

R16: flow timing against sign-off
=================================

Both levels were rebuilt from commit ``c010950`` into an empty build folder.
The layouts came out equal to those of R14 and R15: the same stage reports,
and the same sign-off setup and hold to 0.001 ps. ``signoff run ... --only
corners,parasitics,slack,clocks`` timed both, and ``make correlate`` timed
the same layouts in the flow, one corner a session, and set the endpoints
side by side (``runs/excerpts/correlation_dpa_tile.txt`` and
``correlation_isobar_dpa.txt``).

==========  =========  ========  =========  ==================================
Level       Check      Flow      Sign-off   Offsets of sign-off's 20 worst
==========  =========  ========  =========  ==================================
dpa_tile    setup SS   +7.7      +10.4      -13.5 to -2.7, mean -7.0
dpa_tile    hold FF    +7.8      +7.3       -0.5 to +1.1, mean +0.4
isobar_dpa  setup SS   +62.6     +63.4      -27.5 to +11.4, mean -3.5
isobar_dpa  hold FF    +2.2      +5.2       +2.8 to +4.8, mean +3.3
==========  =========  ========  =========  ==================================

Three sessions located the cause.

- Sign-off's own SPEF read into the flow's timer: tile setup +10.6 and hold
  +7.1, top setup +63.2 and hold +5.2. The timers agree, so the difference is
  in extraction.
- The kit's via resistances set before extraction, as sign-off sets them
  (the technology LEF has none): tile setup +9.9, with the offsets of
  endpoints under 100 ps of slack within +0.4 ps, and hold offsets under
  40 ps within +2.7 ps. Top hold +9.0 and setup +66.9.
- The top's operand inputs still read 3.6 ps better in hold on sign-off's
  SPEF. Their budgets count from the mean clock arrival that each session
  computes.

The flow's worst hold endpoint at the top, u_drain.last_row[104] from tile
r3 c3, read +2.2 ps in the flow and in flat timing and +12.6 ps in sign-off.
Its long tile-to-drain wire has many vias, whose resistance only sign-off
counted. The project's flat timing and clock checks now extract with the
kit's via resistances.

R17: tile with margins from the correlation
===========================================

The tile's repair sessions on extracted wires took the via resistances, the
ECO round ran below a setup margin of 6 ps (0.4 + 5), and a hold round at the
fast corner alone was added, to 8 ps (2.7 + 5 rounded). The ECO round found
nothing to repair (setup +9.9 ps). The hold round added 156 buffers, and the
flow's hold went from +7.7 to +9.5 ps. ``--only slack,clocks`` gave setup
+10.6 ps at SS and hold +9.0 ps at FF, against +10.4 and +7.3 ps in R14.

R18: top on the R17 tile, three attempts
========================================

The tile's new views changed the top's synthesis, and its clock-gate hoisting
moved other gates than in R11. In the second round it moved the drain's
shift gate to the root and five gates of FIFO b2 to a leaf net near the root.

- a: via resistances in the route and ECO sessions, ECO setup margin 30 ps,
  fast hold margin 15 ps. The first build stopped in the tree stage on an
  overlap of a broadcast buffer and a tree buffer. The second reached the
  ECO round with setup -34.7 ps at route. Its repair_design buffered 2,117
  long wires and made it -46.9 ps. The hold round added 4,840 buffers.
- b: the ECO round at the slow corner alone, with no hold repair in it. The
  slow corner alone read +11.6 ps where both corners had read +34.7 ps, so
  the round ran, and its repair_design took setup to -63.0 ps with small
  buffers on the tiles' result wires to the drain.
- c: repair_design only on a limit miss. The round then changed nothing. The
  hold round at the fast corner with a 12 ps margin added 6,749 buffers and
  resized 384 cells, and left setup at -66.7 ps at SS on
  u_drain.u_shift_gate (res_ready), the FIFO b2 entry gates and data, and
  the done gate of the run control. That round can't see the slow corner.

None was adopted. The flow went back to the margins of R14 and R15, and the
specification's timing budgets give the correlation, the derived margins and
these attempts. The script changes of R17 and R18 are not committed.

R19 and R20: whole sign-off of both levels with the outline goals
=================================================================

Both levels were rebuilt with the flow of R14 and R15, into the same layouts
(the same stage reports and sign-off figures). ``signoff run
signoff/dpa_tile.toml -j 8`` gave **SIGNOFF PASS dpa_tile** (28 checks,
goals included: 3,310.4 um2 against 3,311.0). ``signoff run
signoff/isobar_dpa.toml -j 8`` gave **SIGNOFF PASS isobar_dpa** (30 checks,
goals included: 79,550 um2 against 79,550.0). The bench now holds the reset
and special-coverage checks, and the record check passed at both levels.

==========  ===========  ===========  ============  =============  ========
Level       Setup (SS)   Hold (FF)    Port skew     IR drop        Power
==========  ===========  ===========  ============  =============  ========
dpa_tile    +10.4 ps     +7.3 ps      8.3 ps        0.77%, 0.76%   3.587 mW
isobar_dpa  +63.4 ps     +5.2 ps      30.5 ps       1.81%, 1.85%   69.95 mW
==========  ===========  ===========  ============  =============  ========

The default mutant draw caught 29 of 30 and 18 of 20 in the tile and 30 of
30 and 18 of 20 in the top. The survivors are those of R14 and R15: 26 (the
E2M1 zero test), 92 and 110 in the tile and 106 in the top (end_s9 and
end_s10), and 107 (start_seen). The console output is in
``runs/excerpts/signoff_dpa_tile.txt`` and ``signoff_isobar_dpa.txt``.

R21 and R22: mutants drawn with --seed 7
========================================

``signoff run ... --only lock,design,bench,coverage,mutants --seed 7`` at
both levels, before the bench changes of this closure (R21) and after them
(R22).

==========  ========================  ==========================
Draw        dpa_tile (all, control)   isobar_dpa (all, control)
==========  ========================  ==========================
R21         29 of 30, 19 of 20        29 of 30, 16 of 20
R22         30 of 30, 19 of 20        30 of 30, 16 of 20
==========  ========================  ==========================

The two survivors that R22 caught, 19 in the tile (a bit of the accumulate
adder's leading-one search) and 22 in the top (the block rounder's sticky
bit), are caught by the cancellation and tie sweeps added to the vectors
run. Tile 98 and top 101 and 105 hold tile_reset at 0, which a reset of
minimum length hides at the ports, because it also empties the pipeline
with bubbles. Top 100 and 108 need counts of 2^26 cycles or more. The
reset-state check covers the first three, and the counter-carry test the
last two (design review, VR-6).

The E2M1 survivor was given to the equivalence checker as the faulted tile
against the RTL (``make check-mutant-equivalence``). It gave no answer within
its budget of 900 s, so that check fails and the mutant stays unproved.

R23: tile DRC with further draws
================================

``signoff run signoff/dpa_tile.toml --only drc --seed N`` ran with seeds 11
and 12, each with its own output folder, on the layout of R19. Each draw ran
the deck on 36 of the die's 42 windows. With R19's own draw they covered all
42 windows, and no draw found a marker outside the eight rules that stock
blocks break too (LIG.S.4-5, M1.S.2, M4.S.3, M4.S.4, M4.S.5, V0.S.1,
V2.M3.AUX.2 and V4.M5.AUX.2), which the command does not judge.
``scripts/drc_windows.py`` lists each draw's windows in
``runs/excerpts/drc_draws_dpa_tile.txt``.

R24: top DRC with further draws
===============================

``signoff run signoff/isobar_dpa.toml --only drc --seed N`` ran with seeds
11 to 15, each with its own output folder and three cores, two or three side
by side, on the layout of R20. Each draw ran the deck on 162 of the die's 810
windows, in 28 to 30 minutes. With R20's own draw they covered 453 distinct
windows, and no draw found a marker outside the twelve rules that stock
blocks break too (LIG.LISD.S.7, LIG.S.4-5, M1.S.2, M4.S.3, M4.S.4, M4.S.5,
M5.S.5, V0.S.1, V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2 and V7.M8.AUX.2). The
windows of each draw are listed in ``runs/excerpts/drc_draws_isobar_dpa.txt``,
each by the centre of its clip as ``scripts/drc_windows.py`` finds it. The
other 357 windows were not checked.

R25: own checks on the signed-off layouts
=========================================

``make own-checks-excerpt`` ran every own check on the layouts of R19 and
R20, and wrote their verdicts to ``runs/excerpts/own_checks.txt``. The flat
timing and clock checks now extract with the kit's via resistances, which
moved their figures against R11.

==================================  ======================  ======================
Check                               R11                     R25
==================================  ======================  ======================
Flat func setup at SS               +15.4 ps                +17.8 ps
Flat func and shift hold at FF      +2.3 ps, +2.4 ps        +6.9 ps, +6.9 ps
Stall paths, worst setup and hold   +341.6 ps, +206.1 ps    +349.3 ps, +204.5 ps
Insertion delay, SS and FF          405.3 ps, 252.1 ps      396.8 ps, 242.5 ps
Skew, SS and FF                     56.2 ps, 37.2 ps        54.6 ps, 35.2 ps
Idle-to-load power                  8.75 / 205.89 mW, 4.2%  8.74 / 205.75 mW, 4.2%
==================================  ======================  ======================

The SLVT share (2.4% and 0%), utilization, scan shift on all 4 and 16 chains,
the four-state reset check, the reset state of every control register after
every reset of the 12 bench runs (with the stall held high too), the
counters' carry, and each check on its bad input passed.

R26: release 1.0
================

``make release THREADS=8`` ran on a fresh clone of commit ``45b4dea`` with an
empty build folder and an empty HOME. It rebuilt both levels from synthesis
to GDS and views, ran every own check and the hand-off with its model and LEF
checks, and then ``signoff run --release`` at the tile and at the top. It
took 37 minutes 36 seconds, and its largest process peaked at 7.2 GB.

- **SIGNOFF PASS dpa_tile**: 27 checks passed.
- **SIGNOFF PASS isobar_dpa**: 29 checks passed, levels and goals included.

The figures equalled those of R19 and R20 (the record check passed at both
levels), and every own check gave the figures of R25. The clone stood outside
the folder that holds the project's locked limits, so the command's lock
check had nothing to compare and was not applicable there. ``signoff lock``
passed on the same files in the project's checkout, and CI runs it on every
landing. The console output is in ``runs/excerpts/release_dpa_tile.txt`` and
``release_isobar_dpa.txt``. Release 1.0 is commit ``45b4dea``.

CI on the closure
=================

``.ci/run`` on a fresh clone of commit ``62ce1d6``, with an empty HOME,
passed in 19 minutes 34 seconds. It holds the code of the release commit,
with the tools' README brought up to date.
