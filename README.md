# ISOBAR-DPA

ISOBAR-DPA is the MX block-scaled dot-product array of a training
accelerator's matrix core, built as one hierarchical hard macro on ASAP7 for
1.05 GHz at SS (0.63 V, 100 C). Sixteen identical tiles (`dpa_tile`, hardened
once and placed 16 times) each own one FP32 result of a 4x4 output, under a
control top (`isobar_dpa`) that holds the eight valid/ready operand streams,
the K-loop sequencer with the global stall, the drain to the 128-bit result
port and the AXI4-Lite register file. The formats are those of OCP MX v1.0
(E4M3, E5M2, E2M3, E3M2, E2M1) with 32-element blocks and E8M0 scales.

**The design is not signed off.** The tile passes its layout, timing, logic,
DRC and LVS checks; the testbench does not yet build in the sign-off
command's simulator, and the top has been routed but has had no whole
sign-off run. Every open item stands in `signoff/pending`.

![Routed top with its 16 tiles](doc/images/isobar_dpa.png)

## Targets and results

The figures below name the run that made them (see `runs/index.rst`); all were
made from commit `b521aab` or its successors on the same RTL.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS | 952 ps | tile +10.4 ps setup at sign-off; top +69 ps at sign-off | R8, R10 |
| Hold (8 ps uncertainty) | >= 0 | tile +7.3 ps at FF at sign-off; top -4.2 ps at FF at sign-off (+8.1 ps in the flow) | R8, R10, open |
| Flat timing across the hierarchy | >= 0 | setup -36.8 ps, hold -60.1 ps (top at clock tree, estimated parasitics) | own check, open |
| Stall takes effect in every tile the next cycle | stall_q to every root gate | 12 of 16 tiles met in flat timing; 4 miss by up to 34.2 ps | own check, open |
| Clock insertion across the hierarchy | <= 650 ps | 449 ps at SS, 267 ps at FF (routed top, tiles through their view) | R9 |
| Clock skew across the hierarchy | <= 120 ps | 132 ps at SS with derates, about 94 ps without; 81 ps at FF (routed top) | R9, open |
| SLVT share per partition | <= 28% | tile 2.4%, top 0% | own check |
| Idle-to-load power ratio | <= 15% | 4.5% (9.35 mW against 209.24 mW, TT, estimated top parasitics) | own check |
| Sustained FP8 throughput | >= 253 MACs a cycle | 256 (workload run in the simulator) | bench |
| Tile utilization at start | 68% | 70.0% placed, 74.7% final | R3, R7 |
| Channels between tiles | <= 10 um | 8.154 and 9.720 um | R5 |
| Outline | 1.1:1 | 295.812 x 268.920 um (1.100:1) | R5 |
| Static IR drop | 1.0% tile, 2.0% top | not measured by sign-off yet (needs the workload in its simulator) | open |
| Cells | about 285,000 placed | 16 x 16,400 in the tiles and about 25,000 to 36,000 in the top | R5, R7 |

## Building and testing

The test command is

    make ci

It checks the locked limits, runs the reference model's tests, checks the
design description, takes the tile through synthesis, placement, clock tree,
routing, views and GDS with its floorplan check, early sign-off, routing and
slack checks and equivalence proofs, takes the top through placement with its
floorplan check, equivalence and early sign-off, and runs the four-state reset
check. `make own-checks` runs the project's own checks of the targets that the
sign-off command does not measure.

The project needs the machine's `signoff` command, which is its sign-off
(`signoff run signoff/dpa_tile.toml`, then `signoff run
signoff/isobar_dpa.toml`), the OpenROAD flow's ASAP7 platform in `$FLOW_HOME`,
Python 3 with pytest, and the synthesis, layout, simulation and equivalence
tools that `tools/README.rst` lists with the step each one runs.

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
| `runs/` | the run table and records |
