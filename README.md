# ISOBAR-DPA

ISOBAR-DPA is the MX block-scaled dot-product array of a training
accelerator's matrix core, built as one hierarchical hard macro on ASAP7 for
1.05 GHz at SS (0.63 V, 100 C). Sixteen identical tiles (`dpa_tile`, hardened
once and placed 16 times) each own one FP32 result of a 4x4 output, under a
control top (`isobar_dpa`) that holds the eight valid/ready operand streams,
the K-loop sequencer with the global stall, the drain to the 128-bit result
port and the AXI4-Lite register file. The formats are those of OCP MX v1.0
(E4M3, E5M2, E2M3, E3M2, E2M1) with 32-element blocks and E8M0 scales.

**Both levels are signed off.** The machine's `signoff` command gave
SIGNOFF PASS on the tile (`signoff run signoff/dpa_tile.toml`, run R14) and on
the top with its 16 tiles (`signoff run signoff/isobar_dpa.toml`, run R15).
`signoff/pending` is empty. The project's own checks of the targets that the
command does not measure pass too. Excerpts of both runs' output are in
`runs/excerpts/`.

![Routed top with its 16 tiles](doc/images/isobar_dpa.png)

## Targets and results

Each figure names the run that made it (see `runs/index.rst` and
`runs/first_signoff.rst`). The sign-off figures come from whole runs of the
`signoff` command on commit `7075d6c`, whose RTL is frozen (see
below). "Own check" figures come from the project's checks (`make
own-checks`) on the same layouts.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS | 952 ps | tile setup +10.4 ps, top setup +63.4 ps (sign-off) | R14, R15 |
| Hold at FF, 8 ps uncertainty | >= 0 | tile +7.3 ps, top +5.2 ps (sign-off) | R14, R15 |
| Flat timing across the hierarchy | >= 0 | func setup +15.4 ps SS; hold +21.7 ps SS, +2.3 ps FF; shift hold +2.4 ps FF | R11, own check |
| Stall takes effect in every tile the next cycle | stall_q to every root gate | all 16 tiles met: setup +341.6 ps SS, hold +206.1 ps FF at the least | R11, own check |
| Clock insertion across the hierarchy | <= 650 ps | 405.3 ps SS, 252.1 ps FF | R11, own check |
| Clock skew across the hierarchy | <= 120 ps | 56.2 ps SS, 37.2 ps FF | R11, own check |
| Port-register skew | <= 5% of the period (47.6 ps) | tile 8.3 ps, top 30.5 ps at SS (sign-off) | R14, R15 |
| Clock slew at TT | <= 60 ps | tile 28.5 ps, top 42.5 ps (sign-off) | R14, R15 |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.77% VDD, 0.76% VSS; top 1.81% VDD, 1.85% VSS (sign-off) | R14, R15 |
| SLVT share per partition | <= 28% | tile 2.4%, top 0% | R11, own check |
| Idle-to-load power ratio | <= 15% | 4.2% (8.75 mW idle, 205.89 mW full-load FP8, TT) | R11, own check |
| Power at TT, workload | reported | tile 3.587 mW; top 69.95 mW of its own, with each tile at its own run's figure | R14, R15 |
| Sustained FP8 throughput | >= 253 MACs a cycle | 256 (bench, workload run) | R14, R15 |
| Bench coverage | 90% lines and branches | 100% of lines and branches at both levels | R14, R15 |
| Mutants caught | 26 of 30, 14 of 20 | tile 29 of 30 and 18 of 20; top 30 of 30 and 18 of 20 | R14, R15 |
| Tile utilization | 68% at start | 70.0% placed, 74.7% final | R3, R7 |
| Channels between tiles | <= 10 um | 8.154 and 9.720 um | R5 |
| Outline | 1.1:1 | 295.812 x 268.920 um (1.100:1) | R5 |
| Cells | about 285,000 placed | 301,549: 16 x 16,400 in the tiles and 39,149 in the top | R8, R11 |

## RTL freeze

The RTL is frozen at commit `3cadd41`, the last commit that changed `rtl/`.
The whole sign-off runs, the flat timing and the project's own checks asked
for no RTL change: every miss that they found was in the flow, the
constraints, the GDS merge or the bench, and each was mended there. A later
change to `rtl/` needs every level built and signed off again.

## Known weaknesses

- Four mutants stay uncaught by any bench run. Each was reasoned to be
  unobservable at the ports, so no test claims to catch it:
  - the zero test of a slot's second element in E2M1, since the E2M1 window
    is exact;
  - the reset value of start_seen, since a START before the core reset ends
    is refused;
  - the reset values of the tile's end_s9 and end_s10, since the spurious
    block end that they give only touches an accumulator that the next first
    block overwrites.
- The special-value sweep checks how many NaN, +Inf and -Inf results each
  format gives. It can't tell whether each tile saw all four sign pairs of
  Inf products; that rests on how the stimulus is built.
- Activity for power comes from runs without cell delays, so glitch power is
  left out.
- The sign-off DRC of the top ran on 162 of the die's 810 windows of 10 um,
  which the command draws (`--seed` draws others); the tile's ran on 36 of 42.
- Hold margins are small at FF: the top has +5.2 ps at sign-off and flat
  timing +2.3 ps; the tile has +7.3 ps.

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
  with four-state values, and each of those checks on a bad input.

It took 20 minutes 25 seconds from a clean clone here, with `.ci/run` and an
empty HOME, on commit `adbb212`. `make signoff` builds every
level from the committed files to GDS and views, runs the project's own
checks, and then runs the whole sign-off of the tile and of the top, one after
the other.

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
