===============================
Top clock tree and routing (R9)
===============================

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

On the routed top (R9), counting inside the tiles through the tile's view,
insertion was 317 to 449 ps at SS and 187 to 267 ps at FF, within the 650 ps
limit. The spread was 132 ps at SS with the early and late derates and no
common-path credit, about 94 ps without derates, and 81 ps at FF. The 16
stall arrivals spread by 1.4 ps, with +103 ps of slack at the least.

The run ``signoff run signoff/isobar_dpa.toml --only slack,electrical,clocks``
on the final layout (R10) gave setup +69 ps in every mode and corner and
electrical clean, and failed on two items:

- hold at FF, -4.2 ps on 114 endpoints (78 ps in all), worst a_valid[2] to
  u_fifo_a2.write_pointer[0]. The operand inputs have a minimum input delay
  of 0 against the mean clock arrival, and sign-off's extraction reads about
  12 ps worse than the flow's own estimate (+8.1 ps);
- port-register skew of 71.4 ps at SS against 47.6 ps, worst
  u_drain.res_data[35] at 441 ps against a mean of 370 ps, because the drain's
  gated subtree behind u_shift_gate is late.

An ECO with a 16 ps hold margin was tried and reverted: it added 5,399 hold
buffers, setup fell to -26 ps and the router left 76 violations. The next
fixes are a hold-only ECO at about 8 ps of margin and a drain gate clocked
from an earlier buffer of the register tree.
