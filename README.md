# ISOBAR-DPA

ISOBAR-DPA is the MX block-scaled dot-product array of a training
accelerator's matrix core, built as one hierarchical hard macro on ASAP7 for
1.05 GHz at SS (0.63 V, 100 C). Sixteen identical tiles (`dpa_tile`, hardened
once and placed 16 times) each own one FP32 result of a 4x4 output, under a
control top (`isobar_dpa`) that holds the eight valid/ready operand streams,
the K-loop sequencer with the global stall, the drain to the 128-bit result
port and the AXI4-Lite register file. The formats are those of OCP MX v1.0
(E4M3, E5M2, E2M3, E3M2, E2M1) with 32-element blocks and E8M0 scales.

**Release 1.4 is commit `c1e0830`, and the tile and the top are signed
off.** Release 1.4 is a base-layer revision of the top, with release 1.3's
change carried into the RTL; the tile is release 1.2's, byte for byte. The
release run (R67), `make release THREADS=8` on a fresh clone of that commit
with an empty build folder and an empty HOME, beside the locked limits as
CI's checkout stands, gave SIGNOFF PASS on the tile (`signoff run
signoff/dpa_tile.toml --release`, 28 checks) and on the top (`signoff run
signoff/isobar_dpa.toml --release`, 30 checks, the lock, levels, record and
the four goals included), and every own check and hand-off check passed. It
took 40 minutes 31 seconds, and its largest process peaked at 6.4 GiB. Its
layouts equal those of R66 byte for byte. The top's cells take 4,605.3 um2
against the goal of 4,650 um2, and every operand FIFO's clocks lie within
the project's own 8 ps bound (see below and `runs/release_1_4.rst`).

Release 1.3 is commit `4773b9c`, whose changed top is signed off with the
tile.

Release 1.3 changes the top in the metal layers alone, on release 1.2's
spare cells: ID reads version 2 (0x0002_4410) and STATUS gains bit 3, result
held, which is set at every clk edge at which res_valid is 1 and res_ready
is 0 and cleared by writing 1 (`doc/interface.rst`, sections 5.4 and 5.5).
In that commit its function is the frozen RTL with the patch in
`eco/result_held`, which make applies to copies in the build folder, and
`make eco` rebuilds release 1.2's top from the committed files and runs the
change on it: 17 gates and 3 flops
of three spare clusters, 52 nets, new wire on M1 to M4 only, with no cell
added, removed, moved or resized and M5 to M9 unchanged (specification,
section 13). The release run (R40), `make release THREADS=8` on a fresh clone
of that commit with an empty build folder and an empty HOME, beside the
locked limits as CI's checkout stands, gave SIGNOFF PASS on the tile
(`signoff run signoff/dpa_tile.toml --release`, 28 checks), on release 1.2's
top (`signoff run signoff/isobar_dpa.toml`, 30 checks) and on the changed top
(`signoff run signoff/isobar_dpa_eco.toml --release`, 31 checks, with the
frozen check, the record and the change's goals judged and met), and every
own check of both tops and every hand-off check passed. It took 1 hour 12
minutes, and its largest process peaked at 7.1 GiB. Its changed layout
equals R39's byte for byte. Excerpts are in `runs/excerpts/`, and the runs of
release 1.3 are recorded in `runs/release_1_3.rst`.

Release 1.2 is commit `9db767d` (runs R34 to R38), release 1.1 commit
`9aa8585` (runs R27 to R33) and release 1.0 commit `45b4dea` (runs R19, R20
and R26); all stay buildable from their commits. Release 1.3 adds to
release 1.2:

- the change's RTL and testbench patches, the patched design description
  and the changed top's sign-off configuration,
  `signoff/isobar_dpa_eco.toml`, with the top's locked limits, a frozen
  check of the base layers, placement, ports, pins, outline and M5 to M9,
  and goals of no cell touched and at most the 52 planned nets rerouted;
- a third flop that the plan lacked: held_clear is high for two clk edges,
  and a copy of it on clk limits the clear to the first, so that an event in
  the second is kept (design review EC-6);
- the ECO's scripts, which find spares and existing nets by function, hold
  every existing net as special wiring while the new pins are routed to taps
  on their own nets' wire, and splice and check the result
  (`scripts/eco_map.py`, `scripts/eco_wiring.py`, `flow/isobar_dpa_eco/`);
- the project's checks of spares, reset, scan, flat timing, hand-off and
  layout pictures, which read the list of the used spares (design review
  EC-2), `make eco-own-checks` on the changed top, and CI through the
  changed top's route, GDS and equivalence proof.

Release 1.2 changed the flow, the constraints' use and the checks, with the
RTL and the testbench unchanged:

- both levels hold planned clusters of spare cells for metal-only fixes, 4
  in the tile (48 cells, 6.5 um2) and 16 in the top (192 cells, 25.9 um2),
  placed by the flow beside the logic that they serve, tied, off the scan
  chains, checked after every stage and listed in the hand-off
  (specification, section 9.6);
- the top keeps the tile's 40 ps minimum input delay on a_data, b_data and
  ctl: its copy of the tile's views holds each pin to the budget, so that
  its repair and sign-off time the pins against it, and the flat check fails
  on a pin inside it (section 11.2);
- each operand input bit gets its hold delay once, behind its port buffer
  and ahead of its four FIFO entries (section 11.2.1);
- the crowded south-east corner of the east margin is spread by a partial
  placement blockage and regions for the drain's last two rows, the router's
  retry with other seeds is gone, and every detailed route must close at its
  first call (sections 9.1 and 11.4);
- the correlation's largest optimistic offset (+17.6 ps, R32) lies in
  extraction's networks on long wires, and the top's setup floor follows the
  largest offset over all endpoints (31 ps, section 11.4);
- sign-off's DRC was drawn at least twelve times on the release layout, and
  every window never drawn is listed with its top-level wires and tile
  cover (R36).

The four goals and the change's own goals are given in the following table
(sign-off figures; runs R29, R35 and R39).

| Level | Figure | Release 1.1 | Release 1.2 | Goal | Release 1.3 |
|---|---|---|---|---|---|
| dpa_tile | cell area | 2,186.9 um2 | 2,191.3 um2 | at most 2,200 | 2,191.3 um2 (unchanged) |
| dpa_tile | power at TT | 3.446 mW | 3.440 mW | at most 3.50 | 3.440 mW |
| isobar_dpa | cell area | 4,538.7 um2 | 4,775.8 um2 | at most 4,950 | 4,775.8 um2 |
| isobar_dpa | power at TT | 63.58 mW | 63.42 mW | at most 67.0 | 63.43 mW |
| isobar_dpa | cells added, removed, moved, resized | | | 0 each | 0 each |
| isobar_dpa | nets rerouted | | | at most 52 | 52 |

![Placed cells of the top with its 16 tiles](doc/images/isobar_dpa.png)

![The south-east of the changed top with its new wire](doc/images/isobar_dpa_eco.png)

The south-east of the changed top, 56 x 100 um (run R39): the used spares
in their own colour inside their clusters' rings, and the new wire of the
change in black, with the wdata[3] connection up the east margin.

Placed cells of the top's final layout on main with its 16 tiles in grey (run R66).
Registers are blue, logic from synthesis grey, hold buffers orange, the
planned operand and result chains green, other repeaters purple, broadcast
trees magenta, the clock tree and gates red, port buffers cyan, scan-only
cells brown, other repair olive and the spare cells yellow, each cluster
ringed in yellow. The pin groups stand outside the edges:
A operands green (west), B operands teal (south), results red and AXI4-Lite
blue (east), scan pins brown, and clk and rst_n black. Routing, supply
straps, taps, fill and decap are left out.

## Targets and results

Each figure names its run (see `runs/index.rst`). The tile is the layout of
R35, which every later build reproduces byte for byte; release 1.4's top is
R66's, which the release run R67 reproduces byte for byte. Rows that name
R39 give release 1.3's changed top, with the patch of `eco/result_held`.
"Sign-off" figures come from the `signoff` command, "own check" figures from
the project's checks (`make own-checks` and the targets beside it), and
"bench" figures from the testbench runs inside sign-off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS | 952 ps (1.05 GHz) | setup +10.4 ps tile (R35), +31.7 ps top (sign-off); flat +25.5 ps (own check) | R66 |
| AXI4-Lite clock | 1904 ps, synchronous to clk | timed with clk in every path between them, met within the top's +31.7 ps (sign-off) | R66 |
| Uncertainty | 30 ps setup, 8 ps hold | in both levels' SDC, held by sign-off's sdc check | R35 |
| On-chip variation | 5%, at SS and FF | in both levels' SDC, held by sign-off's sdc check | R35 |
| Hold at FF | >= 0; at least release 1.0's | +11.5 ps tile (1.0: +7.3, R35), +6.0 ps top at the least tile pin (1.0: +5.2; 1.2: +13.0; 1.3: +11.2) (sign-off); flat +11.4 ps in func and shift (1.0: +6.9) (own check) | R66 |
| Tile input budget at the top | a_data, b_data, ctl at least 40 ps past the tile's mean early clock arrival | at least 69.6 ps at FF, 143.3 ps at SS, in func and shift (own check, flat) | R66 |
| A and B operand inputs | 430 ps input delay, minimum 0 ps | met (sign-off slack and port checks) | R66 |
| a_ready, b_ready | 500 ps output delay | met | R66 |
| Result port | 400 ps output delay, res_ready 400 ps input delay | met | R66 |
| AXI4-Lite ports | 950 ps input and output delay | met | R66 |
| Modes | func, and scan shift at 100 MHz | both timed at SS and FF; flat shift hold +11.4 ps FF (own check) | R66 |
| Full scan | every functional flop on a chain, synchronous reset | 4 chains of 558 in the tile; 16 chains of 2,632 to 2,633, 42,126 scan flops in all; shift passes on every chain; the 8 spare flops of each tile and the 58 of the top are counted apart, off the chains (own check) | R66 |
| Latency, operand port registers to accumulator | <= 14 cycles | 12 in FP4, 13 and 14 in FP8 and FP6, and res_valid checked exactly at the port in each of the five formats (bench, +test=control) | R35 |
| SLVT share per partition | <= 28% | 2.6% tile, 0% top (own check) | R66 |
| Clock insertion across the hierarchy | <= 650 ps | 381.3 ps SS, 233.7 ps FF (own check) | R66 |
| Clock skew across the hierarchy | <= 120 ps | 68.2 ps SS, 40.2 ps FF (own check) | R66 |
| Port-register skew | <= 5% of the period (47.6 ps) | 8.3 ps tile (R35), 42.2 ps top, at SS (sign-off) | R66 |
| Clock slew at TT | <= 60 ps | tile 28.0 ps (R35), top 44.8 ps (sign-off) | R66 |
| Idle-to-load power | <= 15% | 3.2%: 6.13 mW idle against 189.30 mW full-load FP8, TT (own check) | R66 |
| Static IR drop | 1.0% tile, 2.0% top, 3% summed | tile 0.61% (R35), top 1.73%, worst rail of each; summed 2.34% (sign-off) | R66 |
| Outline | 1.1:1; goals 3,311.0 and 79,550.0 um2 | tile 60.102 x 55.080 um, top 295.812 x 268.920 um (1.100:1), both goals met (sign-off) | R35 |
| Cell area and power goals | goals of the table above | all four met: top 4,605.3 um2 against 4,650, 63.34 mW against 67.0 (sign-off) | R67 |
| Spare cells | planned clusters at both levels | tile 4 clusters, 48 cells, 6.5 um2; top 29 clusters, 348 cells, 46.9 um2, each unit's own within 20 um of it; every spare at its site, tied and open (own check) | R66 |
| Router calls | every detailed route closes at its first call | one call each, both levels (own check) | R67 |
| Metal-only change | no cell added, removed, moved or resized; M5 to M9 and V4 to V8 unchanged | 0 cells touched, 52 of 52 planned nets rerouted, base layers, placement, ports, pins, outline and held layers with 0 changes (sign-off frozen and goals); changed netlist equal to the patched RTL (sign-off and own proof) | R39 |
| New paths of the change | release 1.2's bounds | least setup +186.8 ps at SS, least hold +13.7 ps at FF (own report, `make eco-paths`) | R39 |
| Tile utilization | 68% at start | 70.3% placed, 72.0% final (own check) | R35 |
| Channels between tiles | <= 10 um | 8.154 and 9.720 um | R5 |
| Routing layers | tile M1 to M5, top M1 to M7, M8 and M9 for power | held by sign-off's routing check | R35 |
| Cells | about 285,000 placed | 276,914: 16 x 15,477 in the tiles and 29,282 in the top | R66 |
| Sustained FP8 throughput | >= 253 MACs a cycle | 256 (bench, workload run) | R66 |
| Stall in every tile the next cycle | flat timing and bench | all 16 tiles' root gates met from stall_q: setup +415.0 ps SS, hold +174.4 ps FF (own check); +test=stall (bench) | R66 |
| Power at TT, workload | reported | tile 3.440 mW (R35); top 63.34 mW with each tile at its own run's figure (sign-off) | R66 |
| Bench coverage | 90% of lines and branches | 100% at both levels (sign-off) | R66 |
| Mutants caught | 26 of 30, 14 of 20 | tile 29 of 30 and 18 of 20 (R35), top 30 of 30 and 18 of 20 (sign-off) | R66 |

### The base-layer revision of the top (R66)

Main folds release 1.3's change into `rtl/` and `tb/` and builds the top's
base layers again: the tile pins get their hold delay from a step of their
own, 16 further spare clusters stand beside the units that a metal change
patches, 13 of them placed after the clock tree, the hold rounds keep setup
at SS above the slow check's floor, late flops of the ungated clock tree
take their clock one or two levels higher, the scan enable's nets are
repaired with the enable free, the ECO round and the slow check read the
constraints after their wires, and the fast hold round aligns each operand
FIFO's clocks, trims the tile pins' and the operand ports' hold cells that
are no longer needed and mends a tile pin below 13 ps (specification,
sections 8, 9.4, 9.6, 11.2, 11.2.1 and 11.4). The tile is untouched and
rebuilds byte for byte. The figures against release 1.2's (R35), the first
build of the revision (R50), R63 and the plan's bounds are given in the
following table (whole sign-off of R66,
`runs/excerpts/signoff_isobar_dpa_1_4.txt`, and own checks of R66,
`runs/excerpts/own_checks_1_4.txt`).

| Figure | Release 1.2 (R35) | R50 | R63 | R66 | Plan |
|---|---|---|---|---|---|
| Top cells without taps | 32,230, 4,775.8 um2 | 30,319, 4,725.8 um2 | 29,246, 4,599.2 um2 | 29,282, 4,605.3 um2 | goal 4,650 um2 |
| Hold cells of the top | 9,986, 725.9 um2 | 7,753, 611.8 um2 | 6,743, 497.3 um2 | 6,767, 501.3 um2 | at most 560 um2 |
| into tile pins / behind ports / between registers | 272.1 / 243.7 / 178.9 um2 | 215.1 / 300.7 / 76.8 um2 | 215.7 / 193.7 / 68.4 um2 | 208.1 / 179.2 / 92.9 um2 | |
| Least tile pin, sign-off hold at FF | above +13.0 ps, the top's least | +5.7 ps | +5.7 ps | +6.0 ps, func and shift | +6 to +15 ps |
| Least tile pin, flat check at FF | 87.1 ps | 68.8 ps | 68.7 ps | 69.6 ps | 65 to 75 ps, at least 40 |
| Setup at SS, top (sign-off) | +26.6 ps | +11.4 ps | +32.0 ps | +31.7 ps | at least +10 |
| Hold at FF, top (sign-off) | +13.0 ps | +5.7 ps | +5.7 ps | +6.0 ps | at least +5.2 |
| Flat setup at SS / hold at FF | +24.7 / +11.4 ps | +1.7 / +9.1 ps | +22.7 / +10.8 ps | +25.5 / +11.4 ps | positive / at least +6.9 |
| FIFO entry to issue skew at FF, largest | 13 to 28 ps in seven FIFOs | 31.0 ps (u_fifo_b1), two over | 29.8 ps (u_fifo_b1), three over | 6.8 ps (u_fifo_a3), none over | at most 8 ps |
| Clock skew across the hierarchy | 83.0 ps SS | 118.5 ps SS | 68.2 ps SS, 49.3 ps FF | 68.2 ps SS, 40.2 ps FF | at most 75 ps |
| Port-register skew, clk / axi_clk at SS | 40.8 ps | 75.5 / 58.0 ps | 39.0 / 76.2 ps | 42.2 / 76.2 ps | 47.6 / 95.2 ps |
| Chain links over 10 ps of skew at FF | 193 | 76 | 82 | 88 | at most 80, missed |
| Power at TT, top with tiles | 63.42 mW | 63.64 mW | 63.35 mW | 63.34 mW | at most 63.43 mW; goal 67.0 |
| Spare clusters at the top | 16 | 29 | 29, every unit's own within 20 um | 29, as R63 | at least 28 |
| Sign-off of the top | SIGNOFF PASS | SIGNOFF FAIL: cell area, port-register skew, one slew, record | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks; --release in R67 | PASS --release |

## RTL freeze

The RTL was frozen at commit `3cadd41` for releases 1.0 to 1.3, whose closure
asked for no RTL change. Release 1.4 builds the top's base layers again, and a
base-layer revision carries every metal change before it, so release 1.3's
patch (result held and ID version 2) is part of `rtl/` and `tb/` from release
1.4 on. The tile's files, `dpa_pkg.sv` among them, are unchanged, and the
testbench equals its locked copy. A later change to `rtl/` needs every level
built and signed off again.

## Open items and known weaknesses

The pending list, `signoff/pending`, is empty: R63 and R66 meet the top's
cell area goal, which three builds (R47a, R47c, R50) and R62 had missed. The
following stay open or listed.

- The top's scan chain links with more than 10 ps of clock skew at FF are
  88 in R66 (82 in R63), against the plan's bound of 80. The chains are
  ordered by clock branch at the tree stage, before the fast hold round
  delays nine FIFO groups by 12 to 29 ps, and the links between a delayed
  group and its neighbours on the chain now read 20 to 30 ps (11 links,
  against 5 in R63). Ordering the chains again by clock branch after that
  round (R69) gave 91 such links and long scan_out wires that failed the
  slow check, and is not in the flow.
- The flow's sessions before the ECO round still read the constraints
  before their parasitics, so their port budgets count from a register
  picked on wires without parasitics, which the tree clocks early: the
  operand ports' hold cells are counted too long there and trimmed in the
  fast hold round, whose session also reads the constraints before its
  wires. The ECO round and the slow check read them after their wires, as
  sign-off does, from R64 on. Reading them so in every session was tried
  in R54 and R59 on other trees and failed the slow check and an ECO route
  (specification, sections 11.2.1 and 11.4).
- The ECO round aims setup at SS at 39 ps (the slow check's floor and 8 ps
  for the mean's shift in the FIFO alignment); in R66 its repair stopped at
  +34.6 ps, as further steps cost more area than they gained, and the slow
  check read +33.9 ps, 2.9 ps above its floor. Sign-off read +31.7 ps.
- The FIFO alignment reads the clocks in the fast hold round's own session
  and lands within 3 to 5 ps of its target there; u_fifo_a3 keeps 6.8 ps
  (bound 8), since one cell would have overshot further.
- The top's DRC on the release layout: sixteen draws (R66's whole run, the
  release run R67 and seeds 61 to 74, R70) ran the deck on 627 of the 810
  windows, with no judged marker. Of the 183 never drawn, 170 lie at least
  half over a tile; 13 lie in the channels and margins, with 2 to 106
  top-level nets each, and are not checked by the kit's deck
  (`runs/excerpts/drc_draws_isobar_dpa_1_4.txt` lists every window with its
  nets, wire length and tile cover).

- Release 1.3's new wire lies in 21 of the top's 810 DRC windows. Eight
  draws on the changed layout (R39's own, which the release run's repeats,
  and seeds 51 to 57), recorded in
  `runs/excerpts/drc_draws_isobar_dpa_eco_1_3.txt`, covered 471 windows with
  no judged marker, 20 of the 21 among them.
  Window [28,6] (x 276 to 286, y 60 to 70 um), through which the wdata[3]
  connection runs on M3 in the east margin, was drawn by none and is not
  checked by the kit's deck; the router's check of the whole changed layout
  found no violation there.
- The change uses the spare clusters nearest to it, counters, sequencer and
  east_row_3, not the east margin's clusters alone, because it needs 17 gates
  and 3 flops and the other east margin clusters lie 75 to 220 um away (design
  review EC-7). Its wdata[3] input comes from that bit's hold chain 72 um up
  the east margin, since that bit has no wire nearer the change; the route
  is clean at the router's check and the new paths meet with at least +186.8
  ps of setup at SS.
- The route of the change's new pins holds every other net as special
  wiring and connects each new pin to a short pin on its net's own wire. The
  route session's own violation count is dominated by that session's
  blockages and taps, so the route is judged by the router's check of the
  spliced layout (0 violations, R39) and by sign-off.
- The top's hold at FF is +11.2 ps on the changed top, against +13.0 ps on
  release 1.2's, above the bound of +5.2 ps. Release 1.3 rebuilt from its
  commit (R68) traces it to the scan link from the used spare flop
  spare_sequencer_flop_0 into u_sequencer.run_kblocks[7], which has no hold
  cell (run record of release 1.4). The new paths hold with at least +13.7 ps at FF.
- Trimming the wire of a changed net that loses a pin and has wire above M4
  is written but was not needed: every net that lost a pin had no wire above
  M4 and was routed anew on M1 to M4.

- The top's synthesis and clock-gate hoisting still move with the tile's
  views and the placement. Three ways of fixing that were tried and failed
  in release 1.1 (runs R28d to R28j). In release 1.2 the hoisted branches
  leave the entries or the read pointer of seven of the eight FIFOs 13 to
  28 ps ahead of their issue registers at FF: the top's hold buffers between
  registers rose from 1,112 (68.8 um2) to 2,920 (178.9 um2), 2,353 of them
  ahead of the issue registers, the clock skew across the hierarchy from
  68.4 to 83.0 ps at SS (limit 120), and the top's chain links with more
  than 10 ps of skew at FF from 65 to 193 (R35, R37). All goals and bounds
  are met with them.
- The top holds the tile pins to the 40 ps budget, but gives them about 47
  ps more at FF (87.1 ps, R35): the spread of its tree, the fast round's
  margin and the steps of the hold cells. The 3,782 hold cells into tile
  pins take 272.1 um2, against 99.9 um2 in release 1.1 (specification,
  section 11.2).
- The spares go in after global placement once legalization has settled the
  rows, on free sites only, not ahead of legalization: placed there, they
  moved 302 tile cells and cost the tile 9.7 ps of setup (R34a'). The spare
  check allows a spare 5 um from its cluster's centre, and the hand-off list
  gives each input's tie net by the tie cell that drives it.
- Hold at FF is +11.5 ps in the tile, +13.0 ps at the top and +11.4 ps flat,
  above release 1.0's, with margins derived in the specification, section
  11.4. The correlation's most optimistic setup offset at the top is +13.1
  ps over all endpoints on the release 1.2 layouts (R37), within the +19.4 ps
  that sets the floor. With sign-off's own SPEF +7.9 ps remain on paths from
  the operand and valid input ports, whose cause was not traced.
- The setup miss of the first merged build (R34e, -5.0 ps at SS alone, into
  the drain's res_data registers through three hold cells) was not traced to
  the round that placed each hold cell; the merged flow with the corner
  change does not show it.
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
  810 a draw. Fourteen draws on the top's release layout (R35 and thirteen
  seeds in R36) covered 587 of its 810 windows, with no marker outside the
  rules that stock blocks break; the new windows per draw fell from 73 to 15.
  The other 223 were not checked. 207 of them lie at least half over a tile,
  whose inside the tile's draws check without the top's wires above it; 16
  lie in channels and margins, four of them in the east margin with 23 to
  189 top-level nets. `runs/excerpts/drc_draws_isobar_dpa_1_2.txt` lists
  each with its nets, wire length and tile cover. Two draws on the tile's
  layout (R35 and R36) covered all 42 of its windows.
- DR-13 (SLOTS other than 16) is not covered by a run; only SLOTS = 16 is
  built.

## Building and testing

The test command is

    make ci

It covers the following steps:

- the locked limits and the reference model's tests;
- bench, coverage and mutants at both levels, beside the flows;
- the tile through synthesis, placement, clock tree, routing, views and GDS,
  with its floorplan check, its equivalence proofs of the synthesized and the
  layout netlist, early sign-off, and routing and slack;
- the top on that tile, through detailed routing and GDS, with its floorplan
  check, equivalence proofs of the synthesized and the layout netlist, early
  sign-off on the placed DEF, and routing and slack on the final layout;
- the project's checks of flat timing, the clock tree, scan shift, router
  calls and reset with four-state values, and each of the project's checks
  on a bad input, the hand-off, spare, spare unit, FIFO skew and router call
  checks included.

The checks of the reset state of every control register and of the
counters' carry run in `make signoff` and `make release`, not in CI.

It took 16 minutes 31 seconds from a clean clone here, with `.ci/run` and an
empty HOME, on commit `774890d` (after release 1.4, with its flow), beside
three DRC draws, with 5.8 GiB in its largest process
(`runs/excerpts/ci_1_4.txt`); its top and tile equal R66's byte for byte. On
R63's commit `746bfac`, alone on the machine, it took 11 minutes 39 seconds.
Later commits change only documents and excerpts. On commit `1ae1c09`, with
those documents, alone on a new machine, it took 11 minutes 14 seconds with
5.8 GiB (`runs/excerpts/ci_1_4_docs.txt`), its top and tile again equal to
R66's.

Other make targets:

| Target | What it does |
|---|---|
| `make signoff` | every level from the committed files to GDS and views, the own checks, then the whole sign-off of the tile and of the top |
| `make release` | the same with the hand-off views and `signoff run --release` at both levels |
| `make eco ECO_PATCHES=FOLDER` | a metal-only change on the top's final layout, or on the layout that ECO_BASE_FINAL names: patched sources, synthesis for equivalence, mapping onto spares, edit, route, splice, final layout, GDS, views and the used-spare list under `build/isobar_dpa_eco/`; release 1.3's patch folder stands in that release's commit |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF, one SDC for each mode and corner, the scan chain description and the spare cell list with each unit's spares of the tile and the top under `build/handoff/`, with a manifest, and the model, LEF and hand-off SDC checks |
| `make tile-spares top-spares` | the spare cells of every stage's DEF against the plans of placement and of the tree's repair, and at the top each unit's spares |
| `make check-fifo-skew` | each operand FIFO's entry and read pointer clock arrival against its issue register at FF |
| `make check-router-calls` | every detailed route of both levels closed at its first call |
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
