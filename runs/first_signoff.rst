======================================
First whole sign-off runs (R11 to R15)
======================================

R11: top clock balance and fast-corner hold
===========================================

The top was rebuilt from synthesis on the same RTL with two changes to the
flow (commit ``f1a11b4``). A clock gate whose registers came more than 15 ps
after the mean of the register tree was moved to the level above it, for up
to three rounds. The drain's gate moved twice, and the gates of the sequencer,
the run control and FIFO b3 moved once or twice. A hold round then ran in a
session with the fast corner loaded alone, to a margin of 12 ps.

``signoff run signoff/isobar_dpa.toml --only slack,clocks`` on the layout
before the hold round gave setup +59.7 ps at SS and hold +1.1 ps at FF. The
worst port register, u_drain.res_data[44], stood 30.5 ps after the mean
(limit 47.6 ps); in R10 it had been 71.4 ps. The hold round added buffers on
the operand inputs, and the flow's hold slack went from +7.4 ps to +10.9 ps.

The project's own checks on this layout, with each mode and corner timed in a
session of its own, gave the following results.

- Flat timing in func: setup +15.4 ps at SS, hold +21.7 ps at SS and +2.3 ps at
  FF. Flat timing in shift: hold +21.7 ps at SS and +2.4 ps at FF.
- stall_q reached the root gates of all 16 tiles. The worst setup was
  +341.6 ps at SS, to u_tile_r3_c3, and the worst hold +206.1 ps at FF.
- Insertion delay across the hierarchy was 405.3 ps at SS and 252.1 ps at FF
  (limit 650 ps). Skew was 56.2 ps at SS and 37.2 ps at FF (limit 120 ps).
  The tiles' flops stood at 368.8 to 383.9 ps and the top's at 348.9 to
  405.2 ps, at SS.
- The idle-to-load power ratio was 4.2% (8.75 mW against 205.89 mW, at TT). The
  SLVT share was 2.4% in the tile and 0% in the top.
- The scan shift bench passed on all 4 tile chains and all 16 top chains.
- The layout netlist of the top was proved equal to the RTL, with scan_en
  held at 0 and the 16 tiles compared at their pins.

R12: tile whole sign-off
========================

``signoff run signoff/dpa_tile.toml`` on the tile's final layout gave
**SIGNOFF PASS dpa_tile** (27 checks passed; frozen, macros, antenna, rebuilt,
levels, goals and faults not applicable). The figures were:

- setup +10.4 ps at SS, worst stall to a root gate's ENA, and hold +7.3 ps at FF;
- static IR drop of 0.77% on VDD and 0.76% on VSS (limit 1%);
- 3.587 mW at TT on the workload run;
- 14,241 cells at synthesis;
- coverage of 100% of lines and of branches;
- 29 of 30 mutants caught over all modules, and 18 of 20 in control logic.

The figures were written to runs/signoff.csv with --record, and a second run
compared them and passed.

R13: top whole sign-off
=======================

``signoff run signoff/isobar_dpa.toml --record`` on the top's final layout
failed three checks.

- structure: the AXI4-Lite port had unread inputs (address bits [1:0], and the
  write data and strobes above bit 15) and constant response bits. These
  follow from the interface specification, section 5.3, and are now listed
  with their reasons.
- lvs and drc: the top's GDS held the tile's shapes without its 178,528 cell
  instances. So its dpa_tile cell was not drawn as the tile's GDS, and 8,695
  M2 and 1,143 M3 minimum-area markers, plus corner-spacing markers, lay on
  the tiles' wires. The merge was mended: the tile's GDS is read with the
  known cells skipped, and its top cell takes the abstract's place. The copy
  then matched the tile's own GDS in instances, cells and shapes.

Every other check passed:

- setup +63.4 ps at SS and hold +5.2 ps at FF;
- port-register skew of 30.5 ps at SS;
- clock slew of 42.5 ps at TT;
- static IR drop of 1.81% on VDD and 1.85% on VSS (limit 2%);
- 69.95 mW at TT;
- gate-level simulation of the synthesized and final netlists;
- coverage of 100% of lines and of branches;
- 30 of 30 mutants caught over all modules, and 18 of 20 in control logic;
- equivalence;
- routing, crossings and levels.

R14: top LVS on the mended GDS, and the tile tapped with LVT taps
=================================================================

``--only structure,lvs,drc,levels`` on the mended GDS passed structure, DRC
and levels. DRC ran on 162 of the die's 810 windows, which the command draws.
LVS failed only on wells: 1,568 n-wells reached no tap. That is 98 in each
tile, all the tiles' n-wells. The tile's own run had passed them, with its
RVT taps.

At the top, only the LVT taps that the top itself uses were counted. The same
count over the GDS with LVT taps alone also gave exactly 1,568. The tile was
then tapped with the LVT tap cell, like the top and like its own cells, and
rebuilt; its routed timing was unchanged. Its whole sign-off gave **SIGNOFF
PASS dpa_tile** again, with the same figures (record check passed), and the
top's LVS passed.

R15: top whole sign-off
=======================

``signoff run signoff/isobar_dpa.toml -j 8`` on the rebuilt top gave
**SIGNOFF PASS isobar_dpa**. 30 checks passed, and frozen, antenna, rebuilt
and faults were not applicable. Its figures matched R13's (record check
passed):

- setup +63.4 ps at SS and hold +5.2 ps at FF;
- port-register skew of 30.5 ps and clock slew of 42.5 ps at TT;
- IR drop of 1.81% and 1.85%;
- 69.95 mW at TT;
- 100% coverage, and 30 of 30 and 18 of 20 mutants caught;
- DRC clean in the drawn windows.

The two control survivors are the reset value of the tile's end_s10 (in
u_tile_r3_c0) and that of start_seen. Both are reasoned unobservable at the
ports: see the README's known weaknesses. The console output of R14 and R15
is in ``runs/excerpts/``.

``make own-checks check-reset-x check-own-fail-once`` on R15's layouts gave
the figures of R11 again: flat timing, clock insertion and skew, SLVT share,
utilization, power ratio and scan shift all passed. The reset check with
four-state values passed, and each check failed on its bad input.
