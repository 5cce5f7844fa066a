========================
First synthesis (R1, R2)
========================

Both levels were synthesized at full size with SLOTS = 16, at SS with the LVT
library only, from the RTL of the first complete tile and top.

The cell counts against the specification's first estimates are given in the
following table.

===========  ========  =========  ===================================
Level        Estimate  Measured   Note
===========  ========  =========  ===================================
dpa_tile     16,000    14,217     2,232 registers, 1,926.5 um2
isobar_dpa   27,000    13,121     6,411 registers, about 2,900 um2
===========  ========  =========  ===================================

SLOTS stays at 16. The only other legal sizes, 8 and 32, halve or double the
tile, which is much further from the plan than the measured 11%. The top's own
logic is half its estimate, because the estimate counted the broadcast
repeaters that placement adds. After placement the top held 24,618 cells, of
which 11,428 are buffers and repeaters (R5), so the estimate holds for the
placed top. The tile grew to 16,400 cells with the clock tree and hold repair
(R7).

The tile's synthesis met 952 ps with 6 ps left by the tool's estimate, with
the slack spent on area. The deepest stage is the carry-save tree of S6.
