=====================================
Release 1.3 runs (R39 and R40)
=====================================

Release 1.3 changes the top in metal only: ID reads version 2 and STATUS
gains bit 3, result held. The start is the release 1.2 layout, rebuilt by
make from the frozen RTL (``3cadd41``) and scripts, and the change is the
script ``make eco`` with the RTL and bench patches of ``eco/result_held``.
The locked limits, the four goals and release 1.2's bounds are unchanged:
setup at SS at least +10 ps at each level and flat positive, hold at FF at
least +7.3 ps in the tile, +5.2 ps at the top and +6.9 ps flat, and the tile
pins at least 40 ps at FF.

R39: the ECO built and signed off
=================================

The ECO was built in steps on the rebuilt release 1.2 top, whose final DEF
equals R35's byte for byte. Each step's result is given in the following
table, failed attempts included.

======  ==================================================  ===============================================================
Step    Change                                              Result
======  ==================================================  ===============================================================
R39a    plan's logic of two flops, worked through by hand   the clear acts at T + 952 and T + 1904 ps, so a held beat at
                                                            T + 952 is lost (EC-6); a third flop, held_clear_seen, added
R39b    patch on the four east margin clusters, by hand     17 gates and 3 flops needed; only east_row_3 lies near the
        count                                               logic, and the others 75 to 220 um north (EC-7); the three
                                                            nearest clusters taken
R39c    route with every other net special and the changed the router routed a changed net with M5 to M7 wire anew
        nets regular, routing layers M1 to M4               on M2 to M4, and kept it only with the layers left open, where
                                                            it added M5 wire
R39d    M5 blocked in windows around the new connections    changed nets' wire moved by the router, 122,709 violations
                                                            with the blockages; not taken
R39e    every existing net special, each new pin routed to  first layout with 81 violations at the router's check, then
        a pin on its net's own wire (a tap)                 tap pins of the wire's width (no access), taps clear of vias,
                                                            grouped by net, kept out of the tile channels: 0 violations
R39f    port nets tapped directly                           sign-off's electrical check failed: s_axi_awaddr[2] and
                                                            s_axi_wdata[3] meet logic with no buffer; ports tapped
                                                            behind their buffers since
R39g    the wdata[3] tap in the channel at (276, 81) um     3 end-of-line markers at (281.8, 79.8) um that the route did
                                                            not clear in three tries of the tap; the tap taken on the
                                                            hold chain's wire in the east margin: 0 violations
R39h    equivalence of the changed netlist with the         no relation found between the registers after 7 minutes;
        patched RTL                                         with the used spare flops under their registers' names in a
                                                            copy of the netlist: equivalent
======  ==================================================  ===============================================================

The last layout of R39 is the one that the specification, section 13,
describes. Its route closed at its one call. Sign-off's whole run of the
changed top passed 29 of its 31 checks: frozen (base layers, placement,
ports, pins, pin order, outline, M5 to M9 and V4 to V8 with 0 changes),
equivalence with the resynthesized patched RTL, the RTL check, structure,
crossings, bench (16 of 16 runs), coverage, mutants (30 of 30, 18 of 20),
gate-level simulation, slack, clocks, electrical, routing, LVS, DRC, power,
IR drop and the goals (no cell added, removed, moved or resized, 52 nets
rerouted of the 52 planned). The levels check failed because the tile had no
run of its own in that build folder, and the record check because the
changed top had no row yet. The tile's whole run and the record row with
``--record`` followed (R39i).

The project's own checks on the changed top (``make eco-own-checks``)
passed: the spare check with the used list, the router calls, the SLVT
share, utilization, scan shift through all 16 chains with the three used
flops on them, flat timing, the clock tree, the power ratio and both reset
checks. The paths through every pin that the patch connects are given in
the specification, section 13.3.

Sign-off's DRC draws 162 of the top's 810 windows. The new wire lies in 21
windows. R39's own draw and draws with seeds 51 and 52 covered 298 windows
with no judged marker, 20 of the 21 among them. Window [28,6] (x 276 to 286,
y 60 to 70 um), through which the wdata[3] tap runs on M3, was not drawn by
these, and draws with seeds 53 to 57 followed.

Four more draws with seeds 54 to 57 left window [28,6] undrawn as well:
eight draws covered 471 of the 810 windows, with no judged marker, and the
new windows per draw fell from 76 to 22
(``runs/excerpts/drc_draws_isobar_dpa_eco_1_3.txt``). The window was not
checked by the kit's deck. The router's check of the whole changed layout,
which covers it, found no violation.

R40: release run
================

``make release THREADS=8`` ran on a fresh clone of commit ``4773b9c`` beside
the locked limits, with an empty build folder and an empty HOME. It rebuilt
the tile and release 1.2's top, ran the ECO, both tops' own checks and the
hand-off with its checks, and gave SIGNOFF PASS on the tile with
``--release`` (28 checks), on release 1.2's top (30 checks) and on the
changed top with ``--release`` (31 checks, the frozen check, record, levels
and goals included). It took 1 hour 11 minutes 57 seconds, and its largest
process peaked at 7,459,928 kB. Its final layouts of release 1.2's top and of
the changed top equal R35's and R39's byte for byte, and the hand-off's LEF
of the top equals release 1.2's. The sign-off lines are in
``runs/excerpts/release_dpa_tile_1_3.txt``,
``runs/excerpts/release_isobar_dpa_1_3.txt`` and
``runs/excerpts/release_isobar_dpa_eco_1_3.txt``, and the ECO's own reports
in ``runs/excerpts/eco_result_held_1_3.txt``.

A first release run on ``9e97505`` was stopped at the tile's sign-off,
because CI on that commit failed at 20 minutes: the changed top's routed
check in CI also named the goals, which need a whole run's figures.
``4773b9c`` takes the goals out of that CI step. ``.ci/run`` on a fresh clone
of ``4773b9c`` with an empty HOME then passed in 21 minutes 42 seconds
(``runs/excerpts/ci_1_3.txt``).

Figures
=======

The figures of release 1.2 and of the changed top are given in the
following table. Sign-off figures of the changed top are from R39's whole
run, own checks from ``make eco-own-checks`` in R39.

==========================================  ==========================  ==========================
Figure                                      Release 1.2 (R35)           Release 1.3 (R39, R40)
==========================================  ==========================  ==========================
Spares used, by cluster                     none                        counters 6, sequencer 8,
                                                                        east_row_3 6 (17 gates,
                                                                        3 flops)
Nets changed and rerouted                   none                        52 of 52 planned
Layers with new wire                        none                        M1 to M4, V1 to V3
Cells, cell area                            32,230, 4,775.8 um2         32,230, 4,775.8 um2
Setup at SS, top (sign-off)                 +26.6 ps                    +26.4 ps
Hold at FF, top (sign-off)                  +13.0 ps                    +11.2 ps
Flat setup at SS, func (own check)          +24.7 ps                    +24.8 ps
Flat hold at FF, func and shift             +11.4 ps                    +11.4 ps
Tile pins at FF (own check)                 87.1 ps                     87.1 ps
Port-register skew, top (sign-off)          40.8 ps                     40.8 ps
Clock insertion, SS and FF (own check)      400.9 and 249.8 ps          400.9 and 249.8 ps
Clock skew, SS and FF (own check)           83.0 and 49.4 ps            83.0 and 49.4 ps
Idle-to-load power (own check)              3.2%, 6.13 of 189.57 mW     3.2%, 6.14 of 189.57 mW
New paths, least setup at SS                none                        +186.8 ps (held_clear D)
New paths, least hold at FF                 none                        +13.7 ps (done_count[8] SI)
Power at TT, top with tiles (sign-off)      63.42 mW                    63.43 mW
IR drop, top (sign-off)                     1.73%                       1.73%
DRC windows with new wire drawn             none                        20 of 21 (R39, seeds 51
                                                                        to 57)
==========================================  ==========================  ==========================

The top's hold at FF fell from +13.0 to +11.2 ps, above the bound of +5.2
ps. Sign-off's endpoint of that figure was not traced. In the flow's own
report of the fast view, the worst hold path, s_axi_awvalid to write_ready
on the axi_clk leaf that gained held_clear's clock pin, fell from 8.4 to
7.4 ps.
