# ISOBAR-DPA

ISOBAR-DPA is the MX block-scaled dot-product array of a training
accelerator's matrix core, built as one hierarchical hard macro on ASAP7 for
1.05 GHz at SS (0.63 V, 100 C). Sixteen identical tiles (`dpa_tile`, hardened
once and placed 16 times) each own one FP32 result of a 4x4 output, under a
control top (`isobar_dpa`) that holds the eight valid/ready operand streams,
the K-loop sequencer with the global stall, the drain to the 128-bit result
port and the AXI4-Lite register file. The formats are those of OCP MX v1.0
(E4M3, E5M2, E2M3, E3M2, E2M1) with 32-element blocks and E8M0 scales.

**Release 1.0: both levels are signed off.** The release run (R26), `make
release` on a fresh clone of commit `45b4dea` (tag `v1.0`) with an empty
build folder, gave SIGNOFF PASS on the tile (`signoff run
signoff/dpa_tile.toml --release`) and on the top with its 16 tiles (`signoff
run signoff/isobar_dpa.toml --release`), with the outline goals judged, and
every own check and both hand-off checks passed. Its figures equal those of
the whole runs R19 and R20 and the own checks of R25, which the table below
names. Excerpts of the sign-off and own-check output are in `runs/excerpts/`.

![Placed cells of the top with its 16 tiles](doc/images/isobar_dpa.png)

Placed cells of the top's final layout with its 16 tiles in grey (run R20).
Registers are blue, logic from synthesis grey, hold buffers orange, operand
and result repeaters purple, broadcast trees magenta, the clock tree and
gates red, port buffers cyan, scan-only cells brown and other repair olive.
The pin groups stand outside the edges: A operands green (west), B operands
teal (south), results red and AXI4-Lite blue (east), scan pins brown, and
clk and rst_n black. Routing, supply straps, taps, fill and decap are left
out.

## Targets and results

Each figure names its run (see `runs/index.rst`). The layouts of the release
are those of R19 (tile) and R20 (top), which R26 built again from commit
`45b4dea` with the same figures, with the RTL frozen at `3cadd41`. "Sign-off" figures come from the `signoff`
command, "own check" figures from the project's checks (`make own-checks`
and the targets beside it), and "bench" figures from the testbench runs
inside sign-off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS | 952 ps (1.05 GHz) | setup +10.4 ps tile, +63.4 ps top (sign-off) | R19, R20 |
| AXI4-Lite clock | 1904 ps, synchronous to clk | timed with clk in every path between them, met within the top's +63.4 ps (sign-off) | R20 |
| Uncertainty | 30 ps setup, 8 ps hold | in both levels' SDC, held by sign-off's sdc check | R19, R20 |
| On-chip variation | 5%, at SS and FF | in both levels' SDC, held by sign-off's sdc check | R19, R20 |
| Hold at FF | >= 0 | +7.3 ps tile, +5.2 ps top (sign-off); flat +6.9 ps (own check) | R19, R20, R25 |
| A and B operand inputs | 430 ps input delay | met (sign-off slack and port checks) | R20 |
| a_ready, b_ready | 500 ps output delay | met | R20 |
| Result port | 400 ps output delay, res_ready 400 ps input delay | met | R20 |
| AXI4-Lite ports | 950 ps input and output delay | met | R20 |
| Modes | func, and scan shift at 100 MHz | both timed at SS and FF; flat shift hold +6.9 ps FF (own check) | R20, R25 |
| Full scan | every flop on a chain, synchronous reset | 4 chains of 558 in the tile; 16 chains of 2,632 or 2,633, 42,123 scan flops in all; shift passes on every chain (own check) | R25 |
| Latency, operand port registers to accumulator | <= 14 cycles | 12 in FP4, 13 and 14 in FP8 and FP6, and res_valid checked exactly at the port in each of the five formats (bench, +test=control) | R20 |
| SLVT share per partition | <= 28% | 2.4% tile, 0% top (own check) | R25 |
| Clock insertion across the hierarchy | <= 650 ps | 396.8 ps SS, 242.5 ps FF (own check) | R25 |
| Clock skew across the hierarchy | <= 120 ps | 54.6 ps SS, 35.2 ps FF (own check) | R25 |
| Port-register skew | <= 5% of the period (47.6 ps) | 8.3 ps tile, 30.5 ps top, at SS (sign-off) | R19, R20 |
| Clock slew at TT | <= 60 ps | tile 28.5 ps, top 42.5 ps (sign-off) | R19, R20 |
| Idle-to-load power | <= 15% | 4.2%: 8.74 mW idle against 205.75 mW full-load FP8, TT (own check) | R25 |
| Static IR drop | 1.0% tile, 2.0% top, 3% summed | tile 0.77% VDD, 0.76% VSS; top 1.81%, 1.85%; summed 2.62% (sign-off) | R19, R20 |
| Outline | 1.1:1; goals 3,311.0 and 79,550.0 um2 | tile 60.102 x 55.080 um, top 295.812 x 268.920 um (1.100:1), both goals met (sign-off) | R19, R20 |
| Tile utilization | 68% at start | 70.0% placed, 74.7% final (own check) | R25 |
| Channels between tiles | <= 10 um | 8.154 and 9.720 um | R5 |
| Routing layers | tile M1 to M5, top M1 to M7, M8 and M9 for power | held by sign-off's routing check | R19, R20 |
| Cells | about 285,000 placed | 301,549: 16 x 16,400 in the tiles and 39,149 in the top | R19, R20 |
| Sustained FP8 throughput | >= 253 MACs a cycle | 256 (bench, workload run) | R20 |
| Stall in every tile the next cycle | flat timing and bench | all 16 tiles' root gates met from stall_q: setup +349.3 ps SS, hold +204.5 ps FF (own check); +test=stall (bench) | R25, R20 |
| Power at TT, workload | reported | tile 3.587 mW; top 69.95 mW with each tile at its own run's figure (sign-off) | R19, R20 |
| Bench coverage | 90% of lines and branches | 100% at both levels (sign-off) | R19, R20 |
| Mutants caught | 26 of 30, 14 of 20 | tile 29 of 30 and 18 of 20, top 30 of 30 and 18 of 20; with --seed 7, tile 30 and 19, top 30 and 16 | R19, R20, R22 |

## RTL freeze

The RTL is frozen at commit `3cadd41`, the last commit that changed `rtl/`.
No run of the closure asked for an RTL change. A later change to `rtl/` needs
every level built and signed off again.

## Open items and known weaknesses

The pending list, `signoff/pending`, is an empty file: no sign-off item is
open. The following stay open or listed.

- The repair margins derived from the timing correlation (specification,
  section 11.4) were not adopted. The tile signed off with them (R17: hold
  +9.0 ps), but the top built on that tile lost 66.7 ps of setup in three
  attempts (R18). The flow keeps the margins of R14 and R15, whose guard at
  the top's hold is 2 ps by the correlation, and hold at FF stays thin: +5.2
  ps at the top, +7.3 ps in the tile, +6.9 ps flat.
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
  810 a draw. Draws with other seeds covered all 42 windows of the tile (R23)
  and 453 of the top's 810 (R24), with no marker outside the rules that stock
  blocks break. The top's other 357 windows were not checked.
- In the release run the command's lock check was not applicable, because
  the clone stood apart from the project's locked limits; `signoff lock`
  passes on the same files, and CI runs it.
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
- the project's checks of flat timing, the clock tree, scan shift, reset with
  four-state values, the reset state of every control register, the
  counters' carry, and each check on a bad input.

It took 19 minutes 34 seconds from a clean clone here, with `.ci/run` and an
empty HOME, on commit `62ce1d6`; later commits changed only documents and
run records.

Other make targets:

| Target | What it does |
|---|---|
| `make signoff` | every level from the committed files to GDS and views, the own checks, then the whole sign-off of the tile and of the top |
| `make release` | the same with the hand-off views and `signoff run --release` at both levels |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF, SDC and scan chain description of both levels under `build/handoff/`, with a manifest, and the model and LEF checks |
| `make correlate` | the flow's endpoint slacks against sign-off's on the final layouts |
| `make doc-paste pictures` | the documents' generated tables and the layout pictures |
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
