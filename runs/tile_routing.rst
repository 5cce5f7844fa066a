===================================
Tile clock tree and routing (R6-R8)
===================================

The tree was built at SS only, below a root buffer that drives the eight root
gates and also balances tile_reset. With the fast corner loaded as well, the
tree came out one level deeper (198 to 202 ps), which the stall path could
not afford. After the tree, setup and hold were repaired with both corners
loaded (1,371 hold buffers, most of them on the inputs whose minimum delay is
0).

==========  =========  =====  ======  ==============================
Stage       WNS (ps)   TNS    Hold    Note
==========  =========  =====  ======  ==============================
2_place     +8.2       0      +11.0   70.0% utilization
3_1_tree    -17.4      -59.1  -28.2   before repair
3_cts       +5.4       0      +7.8    insertion 180 ps SS, 108.5 FF
4_1_groute  +5.7       0      +9.0    no overflow
4_route     +13.3      0      +8.0    0 violations
5_eco       +13.3      0      +8.0    nothing to repair
==========  =========  =====  ======  ==============================

The sign-off port-buffer rule failed on ctl[0:3], scan_out and stall, so every
port is now buffered. The buffer on stall cost 17 ps. To pay for it the reset
term of the root gates moved from their enable to their test enable, which
the gate ORs with the enable ahead of its latch; equivalence proves the
change.

The run ``signoff run signoff/dpa_tile.toml --only layout,timing,logic,decks``
(R8) passed 18 checks, with setup +10.4 ps at SS, hold +7.3 ps at FF, skew
12.7 ps and DRC and LVS clean. Power and IR failed because the bench does not
build in Verilator. The worst setup path is stall to the root gate enable, so
the stall budget is the tile's limit.
