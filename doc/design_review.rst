=========================
ISOBAR-DPA design review
=========================

1 Method
========

The plan was reviewed against the requirements before any design work. The
review worked concrete cases through it step by step, recomputed its budgets
from the kit's Liberty and LEF, and reported only faults that it could show
with a failing case. Nothing was simulated or laid out. DR-1 to DR-18 are the
findings on the first plan. A second review of the corrected plan gave SR-1 to
SR-3. The plan has been corrected for every finding, and the specification and
the interface specification describe the corrected design.

2 Findings
==========

The findings are given in the following table. Bench runs are named by their
test (+test=NAME), with the task or section of the test that checks the case
in brackets. The other covers are the project's own checks, named by their
make target, and the sign-off slack check.

.. csv-table::
   :header-rows: 1
   :delim: |
   :widths: 6 34 8 30 22

   ID | Failing case | Severity | Fix | Cover
   DR-1 | FP8, KBLOCKS = 2 and RESULTS = 1. The last block is accumulated in S11, nothing else is in flight, the idle stall freezes the tiles and the final sum never runs, so DONE stops at RESULTS - 1. | Serious | The final sum is S12 and S13, counted in the shadow pipeline, and bubbles are issued while S1 to S13 hold a block. | +test=control (single-result loop: FP8 and FP4 at KBLOCKS = 1 and 2 with RESULTS = 1, each after a core reset and timed by timed_run, then 60 idle cycles, DONE = 1 and STATUS idle)
   DR-2 | START is accepted at axi_clk edge n and core busy is seen on the AXI side at n + 2 at the earliest, so a STATUS read at n + 1 returns idle and a second START gets OKAY. | Serious | The AXI side holds busy from the acceptance of START until the core's busy level returns, and refuses START meanwhile. | +test=registers (close second START loop: a STATUS read and a second START one, two and three axi_clk cycles after START must see busy and get SLVERR, and STATUS then reads busy and refused)
   DR-3 | With a START toggle, rst_n alone after one START starts a run that nobody asked for, and axi_rst_n alone after an odd number of STARTs starts a run with cleared counts. | Serious | START is a pulse one axi_clk cycle long, reset on both sides and edge-detected on clk. START during a core reset is refused, and FORMAT, KBLOCKS and RESULTS are latched at START. | +test=core_reset and +test=axi_reset (each reset alone after one and after two STARTs, then check_no_run over 100 cycles), +test=core_reset (START during rst_n refused with SLVERR), +test=registers (START while busy: the registers are rewritten and the run finishes with its own command)
   DR-4 | rst_n falls in cycle k. a_ready, cleared through the top reset register, is still high in k + 1, and a beat handshaken at edge k + 2 is written as the FIFO is cleared. Gating ready with rst_n directly needs 476 + 500 ps against 922 ps. | Serious | The ready registers and res_valid reset straight from rst_n and the AXI ready and valid registers from axi_rst_n. A handshake at an edge that samples the reset low is no transfer. | +test=core_reset (rst_n at each phase of an operand transfer and of a result transfer, and every port used in the first cycle after rst_n), +test=axi_reset (axi_rst_n at each phase of an AXI transfer: a START handshaken at the reset edge gives no run, and an access queued during the reset completes), +test=random_start (every port used in the first cycle after both resets). In every run the per-cycle monitor fails a ready or valid output that is high after an edge that samples its reset low. make check-reset-x (these outputs known after both resets)
   DR-5 | FP8, KBLOCKS = 2 and res_ready high. With a two-entry output register and a stall from registered state the next final sum waits, and a result takes 5 cycles against the port's 4. | Serious | The drain is a four-row output shift register that may load in the cycle in which its last row leaves. A result takes max(2k, 4) cycles in FP8 and FP6 and max(k, 4) in FP4. | +test=control (port-limited section: FP8 at KBLOCKS = 2 and FP4 at KBLOCKS = 4, eight results each, check_cadence of 4 cycles, and FP8 and FP6 at one block), +test=stall (held_result_port: once res_ready rises, results leave every 4 cycles)
   DR-6 | The first beat of an FP8 or FP6 block needed the second beat's maximum in S4 while S3 was still computing it, about 937 ps derated at LVT against 876 ps before wire. | Serious | S4 shifts against the beat's own maximum, and S5 adds the correction to the block maximum from the other beat's registered maximum, with one shift and one truncation. | Sign-off slack check of the routed tile in func mode. +test=workload, +test=formats and +test=control (PROFILE_NORMAL draws blocks with the maximum in the second beat, KIND_SECOND_MAX, or in the first, KIND_FIRST_MAX, and every result is compared bit for bit)
   DR-7 | With the stall from registered occupancy a beat written at E0 issues at E1, so the accumulator is written 12 edges later in FP4 and 13 for the second beat of an FP8 block, not 11. | Serious | The stage table counts edges from E0. With the block issue rule of SR-1 the figures are 12, 13 and 14 against the limit of 14, and no stage is spare. | +test=control (latency loop: each of the five formats with one stream's last beat held until the pipeline is empty, and res_valid must first rise in the cycle after E0 + 15 in FP4 and E0 + 16 in FP8 and FP6). In every run the monitor fails a result earlier than that
   DR-8 | stall_q is clocked at leaf time and the root gates at the tile pin, at least 93 ps earlier, which leaves about 660 ps for the 16-way tree before derates. | Minor | The budget is derived in the specification, section 11.1. stall_q may be clocked early within the skew allowance. | make check-flat-timing (check_flat_timing.py: setup and hold slack from stall_q to the root gate enables of each of the 16 tiles, at SS and FF, in func and shift)
   DR-9 | Only 9 of the 16 tile clock pins lie at channel crossings, the pin grid is centred off the die centre and the tree's junctions fall over tiles. | Minor | The tree is rooted at the centre of the pin grid with its buffers in the nearest channels. | make check-clock-tree (check_clock_tree.py: clk insertion at most 650 ps and skew within 120 ps over every flop of both levels, at SS and FF). The position of the root is not checked
   DR-10 | DONE had two reset rules. | Minor | DONE and the counters live on clk and are cleared only by rst_n. axi_rst_n clears the RW registers and the refused bit. | +test=axi_reset (axi_rst_n between runs leaves DONE and the counters unchanged and clears FORMAT, KBLOCKS and RESULTS; in mid-run it clears them and the refused bit while DONE counts on to all six results), +test=core_reset (DONE and BUSY_CYCLES read 0 after rst_n)
   DR-11 | 65535 x 65535 x 2 cycles is 8.6e9, so 32-bit cycle counters wrap in one legal run. | Minor | The counters are 64 bits, with the high word latched when the low word is read. | +test=registers (counter section: BUSY_CYCLES counts during a run, and the high words read 0 after their low word and again). The carry into the high word and its latch are not covered by a run, because the count is out of simulation reach
   DR-12 | STATUS was marked read-only with a write-1-to-clear bit. | Minor | STATUS is RO with W1C, and writes to read-only registers are ignored with OKAY. | +test=registers (writes to ID, STATUS, DONE, BUSY_CYCLES and STALL_CYCLES answer OKAY and change nothing; the refused bit stays on a write of zero and on a write without byte 0, and clears on a write of 1 to bit 2)
   DR-13 | SLOTS at 8 or 32 breaks the block maximum in S5 and the accumulate loop. | Minor | None in the design. Only 16 slots are detailed, and another size is redesigned and reviewed before use. | Not covered by a run. Only SLOTS = 16 is built
   DR-14 | A core reset during a drain leaves a partial result at the port. | Minor | The result receiver shares rst_n, and a partial drain is dropped. | +test=core_reset (result-phase loop: rst_n after row 1 is accepted, and at rows 0 to 3; recover_after_core_reset then fails any res_valid over 100 cycles and checks the next run's rows in order)
   DR-15 | The idle stall term as worded could deadlock at START. | Minor | The idle term holds only when no beat can be issued and neither the issue register nor S1 to S13 hold a block. | All 12 bench runs (each run starts from idle, and wait_results or the watchdog fails a run whose results never come), +test=stall (timed_run with streams withheld until the pipeline empties, and check_stall_count matches STALL_CYCLES to the bench's issue model)
   DR-16 | The width of ctl did not match its fields. | Minor | ctl[6:0] is valid, second beat, first block, last block and format[2:0]. | +test=formats (all five formats at random block and result counts, compared bit for bit), +test=control (format changes between runs from idle)
   DR-17 | S9 is about 935 ps of 952 at LVT before wire, and a single-path accumulate adder needs about 1,860 ps against 1,530 ps for two cycles. | Minor | The accumulate adder is dual-path (about 1,010 ps). S9 closes on SLVT within its share, because the block issue rule of SR-1 has taken the spare stage. | Sign-off slack check of the routed tile in func mode, and make check-slvt (check_slvt_share.py: SLVT share at most 28% of the cells in each partition)
   DR-18 | In FP4 the next result's first block overwrites the other accumulator at the edge after the last block, so the final sum has a one-cycle sampling window. | Minor | The sampling cycle is stated in the specification, section 3.8. | +test=control (FP4 at KBLOCKS = 1, 3 and 5, eight results back to back with no gaps and res_ready high, compared bit for bit, with check_cadence, and FP4 specials at one and three blocks)
   SR-1 | FP8, RESULTS = 2 and KBLOCKS = 16, with result 1's operands built from result 0. All 32 beats of result 0 are accepted, the next beat is due and no stream can supply it, so stall_q freezes the last beat of result 0 in S1. Bubbles were issued only after the last result, so res_valid never rises. | Serious | A block issues only when all eight FIFOs hold all its beats (FIFO_DEPTH = 4, with the spare latency stage), and bubbles are issued while S1 to S13 hold a block. The array stalls only when it is empty or result-blocked. | +test=control (FP8 at KBLOCKS = 16 and RESULTS = 2: result 1's beats are released only after result 0 has left the port, wait_results_for), +test=stall and +test=formats (timed runs with withheld streams and with gaps on every stream: row 0 times and STALL_CYCLES against the bench's block issue model)
   SR-2 | A START is accepted at the edge at which rst_n is first sampled low. The clk side misses the pulse and the pending flag is never cleared, so the AXI side stays busy. | Serious | The pending flag is also cleared when core in reset is seen on axi_clk, which the minimum core reset of 16 clk cycles guarantees. | +test=reset_crossing (core reset alone, AXI reset alone and both together at their minimum lengths, at each of 14 cycles from the START request: STATUS idle after rst_n, no run, then a new run; task start_at_reset_end: a START up to the end of rst_n is refused and one at the next axi_clk edge starts its run), +test=random_start (random initial register values, minimum-length resets at power-up and both together in mid-traffic)
   SR-3 | Operand sources need not restart with the core reset, so the streams can resume misaligned and the tiles pair beats of different blocks. | Serious | A core reset discards every queued operand beat, and all eight operand sources share rst_n and restart at the first beat of a block. | +test=core_reset (rst_n at unequal FIFO occupancies with no run and in a run with one stream withheld, and at each phase of an operand transfer; recover_after_core_reset then runs two FP4 results compared bit for bit)

3 Not reviewed
==============

Wire delay, insertion delay, the broadcast, result and port paths with wire,
and the IR drop shares were not reviewed, because the technology LEF carries
no resistance or capacitance. Placed timing and the first sign-off runs must
settle them.
