======================
Top placement (R4, R5)
======================

The 16 tiles stand in R0 in a 4x4 grid with channels of 8.154 um (x) and
9.720 um (y) on a die of 295.812 x 268.920 um (1.100:1). The margins are
15.77 um west, 13.01 um east and a south strip of 16.20 um, derived from the
cell area of the modules that each holds.

In R4 the control word, stall_q and rst_q were placed in the south strip.
Placement then built a chain of 15 buffers to tile r0_c1, and WNS was
-108.5 ps on the control word into that tile. For R5 those registers were
held in the channel nearest the centre of the 16 tile clock pins, and WNS
became +59.8 ps with TNS 0.

The worst stall path in R5, stall_q to tile r0_c0, arrived at 581.7 ps
against 682.7 ps required (+101.0 ps). The worst paths were the scan chain
ends of the west margin into scan_out (+59.8 ps) and a_ready[0] (+64.5 ps).
Global route on the placed design showed no overflow.

The early sign-off run on the placed DEF gave SIGNOFF PARTIAL, with lock,
taps, sdc, constrained and exceptions passing in both modes.
