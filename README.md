# ISOBAR-DPA

ISOBAR-DPA is the MX block-scaled dot-product array of a training
accelerator's matrix core, built as one hierarchical hard macro on ASAP7 for
1.05 GHz at SS (0.63 V, 100 C). Sixteen identical tiles (`dpa_tile`, hardened
once and placed 16 times) each own one FP32 result of a 4x4 output, under a
control top (`isobar_dpa`) that holds the eight valid/ready operand streams,
the K-loop sequencer with the global stall, the drain to the 128-bit result
port and the AXI4-Lite register file. The formats are those of OCP MX v1.0
(E4M3, E5M2, E2M3, E3M2, E2M1) with 32-element blocks and E8M0 scales.

**Release 1.1 is commit `9aa8585`, and both levels are signed off.** The
release run (R33), `make release` on a fresh clone of that commit with an
empty build folder, beside the locked limits as CI's checkout stands, gave
SIGNOFF PASS on the tile (`signoff run signoff/dpa_tile.toml --release`, 28
checks) and on the top with its 16 tiles (`signoff run
signoff/isobar_dpa.toml --release`, 30 checks), with the lock, the outline
goals and the four area and power goals of release 1.1 judged and met, and
every own check and hand-off check passed. Its layouts equal those of the
whole runs R27 and R29 byte for byte. Excerpts of the sign-off and own-check
output are in `runs/excerpts/`, and the runs of release 1.1 are recorded in
`runs/release_1_1.rst`.

Release 1.0 is commit `45b4dea` (runs R19, R20 and R26) and stays buildable
from that commit. Release 1.1 recovers its hold buffering and repeaters by
flow, constraint and scan work, with the RTL and the testbench unchanged:

- the scan chains are ordered by clock branch once the clock tree stands, so
  that a link launches no earlier than it captures (specification, section 8);
- hold repair may use the kit's hold cells, the large ones only in rounds that
  time setup at SS (section 11.5);
- the tile's a_data, b_data and ctl pins carry a minimum input delay of 40 ps
  in both modes, and the top's tree gives them the hold delay that they still
  need, once for four tiles (section 11.2);
- the A and B operands and the results run on planned repeater chains with one
  stage a tile crossed (section 9.4);
- the repair margins follow from the sign-off bounds and the correlation, the
  routed sessions extract with the kit's via resistances, setup at SS alone is
  timed after the fast hold round, and the ECO routes stop the flow if they
  leave violations (section 11.4);
- the hand-off holds one SDC for each mode and corner, timed from the clock
  ports and checked against sign-off within 1 ps (`make handoff`).

The four goals of release 1.1 against release 1.0 are given in the following
table (sign-off figures; runs R19, R20 and R27, R29).

| Level | Figure | Release 1.0 | Goal | Release 1.1 |
|---|---|---|---|---|
| dpa_tile | cell area | 2,274.6 um2 | at most 2,200 | 2,186.9 um2 |
| dpa_tile | power at TT | 3.587 mW | at most 3.50 | 3.446 mW |
| isobar_dpa | cell area | 5,577.8 um2 | at most 4,950 | 4,538.7 um2 |
| isobar_dpa | power at TT | 69.95 mW | at most 67.0 | 63.58 mW |

![Placed cells of the top with its 16 tiles](doc/images/isobar_dpa.png)

Placed cells of the top's final layout with its 16 tiles in grey (run R29).
Registers are blue, logic from synthesis grey, hold buffers orange, the
planned operand and result chains green, other repeaters purple, broadcast
trees magenta, the clock tree and gates red, port buffers cyan, scan-only
cells brown and other repair olive. The pin groups stand outside the edges:
A operands green (west), B operands teal (south), results red and AXI4-Lite
blue (east), scan pins brown, and clk and rst_n black. Routing, supply
straps, taps, fill and decap are left out.

## Targets and results

Each figure names its run (see `runs/index.rst`). The layouts of release 1.1
are those of R27 (tile) and R29 (top), with the RTL frozen at `3cadd41`.
"Sign-off" figures come from the `signoff` command, "own check" figures from
the project's checks (`make own-checks` and the targets beside it), and
"bench" figures from the testbench runs inside sign-off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS | 952 ps (1.05 GHz) | setup +10.2 ps tile, +40.6 ps top (sign-off) | R27, R29 |
| AXI4-Lite clock | 1904 ps, synchronous to clk | timed with clk in every path between them, met within the top's +40.6 ps (sign-off) | R29 |
| Uncertainty | 30 ps setup, 8 ps hold | in both levels' SDC, held by sign-off's sdc check | R27, R29 |
| On-chip variation | 5%, at SS and FF | in both levels' SDC, held by sign-off's sdc check | R27, R29 |
| Hold at FF | >= 0; release 1.1 at least 1.0's | +10.8 ps tile (1.0: +7.3), +11.6 ps top (1.0: +5.2) (sign-off); flat +11.1 ps in func and shift (1.0: +6.9) (own check) | R27, R29, R31 |
| A and B operand inputs | 430 ps input delay, minimum 0 ps | met (sign-off slack and port checks) | R29 |
| a_ready, b_ready | 500 ps output delay | met | R29 |
| Result port | 400 ps output delay, res_ready 400 ps input delay | met | R29 |
| AXI4-Lite ports | 950 ps input and output delay | met | R29 |
| Modes | func, and scan shift at 100 MHz | both timed at SS and FF; flat shift hold +11.1 ps FF (own check) | R29, R31 |
| Full scan | every flop on a chain, synchronous reset | 4 chains of 558 in the tile; 16 chains of 2,632 or 2,633, 42,123 scan flops in all; shift passes on every chain (own check) | R31 |
| Latency, operand port registers to accumulator | <= 14 cycles | 12 in FP4, 13 and 14 in FP8 and FP6, and res_valid checked exactly at the port in each of the five formats (bench, +test=control) | R29 |
| SLVT share per partition | <= 28% | 3.9% tile, 0% top (own check) | R31 |
| Clock insertion across the hierarchy | <= 650 ps | 392.5 ps SS, 238.4 ps FF (own check) | R31 |
| Clock skew across the hierarchy | <= 120 ps | 68.4 ps SS, 43.7 ps FF (own check) | R31 |
| Port-register skew | <= 5% of the period (47.6 ps) | 8.4 ps tile, 39.0 ps top, at SS (sign-off) | R27, R29 |
| Clock slew at TT | <= 60 ps | tile 29.6 ps, top 36.7 ps (sign-off) | R27, R29 |
| Idle-to-load power | <= 15% | 3.4%: 6.43 mW idle against 189.44 mW full-load FP8, TT (own check) | R31 |
| Static IR drop | 1.0% tile, 2.0% top, 3% summed | tile 0.61%, top 1.73%, worst rail of each; summed 2.34% (sign-off) | R27, R29 |
| Outline | 1.1:1; goals 3,311.0 and 79,550.0 um2 | tile 60.102 x 55.080 um, top 295.812 x 268.920 um (1.100:1), both goals met (sign-off) | R27, R29 |
| Cell area and power of release 1.1 | goals of the table above | all four met (sign-off) | R27, R29 |
| Tile utilization | 68% at start | 70.0% placed, 71.9% final (own check) | R31 |
| Channels between tiles | <= 10 um | 8.154 and 9.720 um | R5 |
| Routing layers | tile M1 to M5, top M1 to M7, M8 and M9 for power | held by sign-off's routing check | R27, R29 |
| Cells | about 285,000 placed | 276,608: 16 x 15,451 in the tiles and 29,392 in the top | R27, R29 |
| Sustained FP8 throughput | >= 253 MACs a cycle | 256 (bench, workload run) | R29 |
| Stall in every tile the next cycle | flat timing and bench | all 16 tiles' root gates met from stall_q: setup +406.6 ps SS, hold +180.0 ps FF (own check); +test=stall (bench) | R31, R29 |
| Power at TT, workload | reported | tile 3.446 mW; top 63.58 mW with each tile at its own run's figure (sign-off) | R27, R29 |
| Bench coverage | 90% of lines and branches | 100% at both levels (sign-off) | R27, R29 |
| Mutants caught | 26 of 30, 14 of 20 | tile 29 of 30 and 18 of 20, top 30 of 30 and 18 of 20 (sign-off) | R27, R29 |

## RTL freeze

The RTL is frozen at commit `3cadd41`, the last commit that changed `rtl/`.
No run of the closure or of release 1.1 asked for an RTL change, and the
testbench equals its locked copy. A later change to `rtl/` needs
every level built and signed off again.

## Open items and known weaknesses

The pending list, `signoff/pending`, is an empty file: no sign-off item is
open. The following stay open or listed.

- The top's synthesis and clock-gate hoisting still move with the tile's
  views. Three ways of fixing that were tried and failed (runs R28d to R28j:
  a view of the tile from its port budgets, lateness against the top's own
  registers, moves undone or withheld where they overshoot), each on the
  clock skew or on setup at SS. The flow keeps the tile's own views and gives
  a gate that the last hoisting round leaves early delay buffers; a new tile
  layout needs the top checked again.
- The ECO rounds of the top route the crowded south-east corner of the east
  margin with up to three seeds; R29's fast hold round needed two retries
  (R28d showed 44 violations left by one). The flow stops if violations
  remain.
- The tile's operand pins assume a minimum input delay of 40 ps, but the
  top brings the data to column 0 and row 3 up to 5.9 ps earlier (34.1 ps,
  R31), because its hold repair holds the pins to the tile's view. Flat hold
  at FF (+11.1 ps in func and shift) covers these paths (specification,
  section 11.2).
- Hold at FF is +10.8 ps in the tile, +11.6 ps at the top and +11.1 ps flat,
  above release 1.0's, with margins derived in the specification, section
  11.4. The top's largest optimistic setup offset grew to +17.6 ps (R32) on a
  scan path into the AXI4-Lite registers. Its cause lies in extraction: with
  sign-off's own parasitics (`make correlate-parasitics`) the flow's timer
  agrees within +1.5 ps at every endpoint of the 1.1 layouts. After release
  1.1, main raised the top's setup floor at SS alone from 29 to 31 ps, from
  the largest offset over all endpoints (+19.4 ps). The 1.1 layout reads
  +58.2 ps there, so the floor does not change it.
- One tile mutant, the lost zero test of the second E2M1 element of B, is
  reasoned unobservable because the E2M1 window is exact, but not proved:
  the equivalence run of the faulted tile against the RTL (`make
  check-mutant-equivalence`) gave no answer within its budget, so that check
  fails. It is not in CI or in the release target.
- The reset values of start_seen and of the tile's tile_reset, end_s9 and
  end_s10 show at no port, because a reset of minimum length also empties the
  pipeline with bubbles. `make check-reset-state` checks them, with every
  other control register, inside the design after every reset of every bench
  run.
- The counters' carry and high-word latches need 2^26 to 2^32 cycles. `make
  check-counter-carry` covers them with deposited counts, outside the
  sign-off bench.
- The idle activity drives new data on idle streams every cycle, so the
  idle power is pessimistic. Activity comes from runs without cell delays, so
  glitch power is left out.
- Sign-off's DRC samples windows: 36 of the tile's 42 and 162 of the top's
  810 a draw. Eight draws on the top's layout of release 1.1 (R29, six
  seeds in R30, and R33) covered 493 of its 810 windows, with no marker
  outside the rules that stock blocks break; the other 317 were not checked,
  and `runs/excerpts/drc_draws_isobar_dpa_1_1.txt` lists them. Two draws on
  the tile's layout of release 1.1 (R27 and R30) covered all 42 of its
  windows.
- DR-13 (SLOTS other than 16) is not covered by a run; only SLOTS = 16 is
  built.

## Building and testing

The test command is

    make ci

It covers the following steps:

- the locked limits and the reference model's tests;
- bench, coverage and mutants at both levels;
- the tile through synthesis, placement, clock tree, routing, views and GDS,
  with its floorplan check, its equivalence proofs of the synthesized and the
  layout netlist, early sign-off, and routing and slack;
- the top on that tile, through detailed routing and GDS, with its floorplan
  check, equivalence proofs of the synthesized and the layout netlist, early
  sign-off on the placed DEF, and routing and slack on the final layout;
- the project's checks of flat timing, the clock tree, scan shift and reset
  with four-state values, and each of the project's checks on a bad input,
  the hand-off checks of models, LEF and SDC included.

The checks of the reset state of every control register and of the
counters' carry run in `make signoff` and `make release`, not in CI.

It took 22 minutes 15 seconds from a clean clone here, with `.ci/run` and an
empty HOME, on commit `5c711d3`, which holds the code of release 1.1; later
commits changed only run records and the README.

Other make targets:

| Target | What it does |
|---|---|
| `make signoff` | every level from the committed files to GDS and views, the own checks, then the whole sign-off of the tile and of the top |
| `make release` | the same with the hand-off views and `signoff run --release` at both levels |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF, one SDC for each mode and corner, and the scan chain description of both levels under `build/handoff/`, with a manifest, and the model, LEF and hand-off SDC checks |
| `make chain-links` | the scan chain links of both final layouts by clock skew at FF, with the hold cells on them |
| `make correlate` | the flow's endpoint slacks against sign-off's on the final layouts |
| `make doc-paste pictures` | the documents' generated tables (cells by class, power split, pins, hold cells) and the layout pictures |
| `make own-checks-excerpt` | the own checks, with their verdicts written to `runs/excerpts/own_checks.txt` |

The project needs the following:

- the machine's `signoff` command, which is its sign-off (`signoff run
  signoff/dpa_tile.toml`, then `signoff run signoff/isobar_dpa.toml`);
- the OpenROAD flow's ASAP7 platform in `$FLOW_HOME`;
- Python 3 with pytest, and `$PYTHON_EXE` with the klayout module;
- the synthesis, layout, simulation and equivalence tools that
  `tools/README.rst` lists with the step each one runs.

`make` compares file dates. `scripts/keep_dates.py` gives files whose content
is unchanged the dates of the last build, so that a checkout laid anew redoes
only the stages whose inputs changed.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench and its vector files |
| `model/` | the bit-exact Python reference model |
| `tests/` | the model's tests, hand-worked cases, the reset check |
| `constraints/` | SDC for each level and mode |
| `flow/` | the Tcl flow library and each level's stages |
| `tools/` | the tool bindings and the synthesis script |
| `checks/`, `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table, the run records and the sign-off figures (`signoff.csv`) |
