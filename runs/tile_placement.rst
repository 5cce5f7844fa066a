===================
Tile placement (R3)
===================

The tile was floorplanned at 68% utilization from the cell area counted at the
size of the scan flops, which gave a die of 60.264 x 55.080 um. The flops were
swapped for SDFH scan flops and stitched into four chains of 558 by location
after a first global placement. The eight root clock gates stand in a column
beside the clock pin.

Placed timing at SS in func was +10.7 ps WNS and 0 TNS, against the target of
-48 ps or better. The worst paths were:

- g_slot[15].u_slot.exponent[3] to u_beat_max.beat_max[0], +10.7 ps over 30
  logic stages (S3, the beat maximum);
- u_control.token_s6[1] to u_adder_tree.block_sum_s7[37], +20.4 ps (S7);
- u_control.last_s11 to the final adder's near-path difference, +27.3 ps.

The stall path into the root gates had +150.8 ps. Placed utilization was
69.3% with taps. Hold with ideal clocks was -8.1 ps on b_data inputs, with an
input minimum delay of 0, and was left for the clock-tree stage.

The floorplan check passed its eight items and was seen to fail on a DEF with
a_data[5] moved and on one with a scan input disconnected.
