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
these, and a draw with seed 53 followed.

R40: release run
================

The release run is recorded below once it has ended.

Figures
=======

The figures of release 1.2 and of the changed top are given in the
following table. Sign-off figures of the changed top are from R39's whole
run, own checks from ``make eco-own-checks`` in R39.

==========================================  ==========================  ==========================
Figure                                      Release 1.2 (R35)           Release 1.3 (R39)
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
DRC windows with new wire drawn             none                        20 of 21 (R39, seeds 51, 52)
==========================================  ==========================  ==========================

The top's hold at FF fell from +13.0 to +11.2 ps, above the bound of +5.2
ps. Sign-off's endpoint of that figure was not traced. In the flow's own
report of the fast view, the worst hold path, s_axi_awvalid to write_ready
on the axi_clk leaf that gained held_clear's clock pin, fell from 8.4 to
7.4 ps.
