==============================
Top clock tree and routing (R9)
==============================

The top's tree is rooted at the centre of the tile clock-pin grid and fed from
the south clk pin, with its buffers in the channels. The detailed router
finished with 0 violations and 0 antenna violations, at +78.6 ps setup and
+8.1 ps hold.

The project's checks on the top at its clock-tree stage, with estimated
parasitics, gave an insertion of 610.8 ps at SS (limit 650) and a skew across
the hierarchy of 223.8 ps at SS (limit 120). The tiles' flops sit at 398 to
511 ps and the top's own flops at 387 to 611 ps, so the top's registers are
not yet balanced to the tiles' internal insertion. Flat timing at the same
stage missed setup by 36.8 ps and hold by 60.1 ps, and stall_q missed the
root gates of four tiles by up to 34.2 ps. These stand in signoff/pending.
The routed top has not yet had a whole sign-off run.
