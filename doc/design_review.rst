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
   DR-11 | 65535 x 65535 x 2 cycles is 8.6e9, so 32-bit cycle counters wrap in one legal run. | Minor | The counters are 64 bits, with the high word latched when the low word is read. | +test=registers (counter section: BUSY_CYCLES counts during a run, and the high words read 0 after their low word and again). make check-counter-carry (tests/counter_carry_tb.sv: both counts deposited a few below the wrap of the low word in a waiting run, then read at known edges through the register port: the carry into each high word, the high word latched by a low-word read before the wrap and read after it, each counter's own latch, the latches kept by a core reset and cleared by an AXI reset)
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

3 Items from verification
=========================

Verification of the frozen RTL left the items in the following table. They
are gaps of the testbench, not faults of the plan. A mutant is named by its
number in the sign-off command's draw, and a draw by its run and seed. The
cover column names bench runs as above and the project's own tests by their
make target.

.. csv-table::
   :header-rows: 1
   :delim: |
   :widths: 6 34 8 30 22

   ID | Failing case | Severity | Fix | Cover
   VR-1 | Mutant 26 of the tile's default draw (runs R19 and R20): the zero test of the second E2M1 element of B is lost in dpa_slot, so a zero product keeps its exponent sum and can raise the block maximum. | Minor | None in the design. The E2M1 window holds every product exactly, so a raised maximum shifts every lane without loss and the block value is unchanged. This is reasoned and not proved. | make check-mutant-equivalence (the faulted tile, synthesized, against the RTL from the reset on, with free registers): no answer within its budget of 900 s (exit 2), so the mutant stays unproved and the check fails. With the registers that no reset sets chosen after the reset, a weaker claim, the equivalence checker answered not equivalent at c_data[23] in frame 36 with an incomplete witness. The tile's ports take any ctl sequence, including ones that the top never issues, and the top level was not tried
   VR-2 | Mutant 107 of the top's default draw (R20): start_seen is set by the core reset. A START is refused while the core is in reset, so no port shows it. | Minor | None in the design. The reset values are given in the specification, section 7.6. | make check-reset-state (tests/reset_state_check.sv bound into each of the 12 bench runs, once as it stands and once with the stall held high through each core reset: every control register of the top and of the 16 tiles against its reset value after each core and AXI reset)
   VR-3 | Mutants 92 and 110 of the tile's default draw and 106 of the top's: end_s9 and end_s10 are set by the tile reset. The spurious block end only touches an accumulator that the next first block overwrites. | Minor | None in the design. | make check-reset-state
   VR-4 | The special sweep counted result classes only, so a tile that never saw one sign pair of Inf products, or a NaN on one side, went unnoticed. | Minor | The bench counts ten cases for every tile (NaN on A, NaN on B, and +Inf or -Inf on A or on B times a positive or negative nonzero value) from the beats accepted at the ports for every result checked there. The stimulus already gave every tile every case, at least 32 times each. | +test=specials (the run ends with BENCH FAIL naming the tile and the case when a count is 0), make check-tests-fail-once (bench_special_coverage: +drop_special=503 removes -Inf on A times + from tile (1, 1))
   VR-5 | Reset values at the ports and registers were checked only in part. | Minor | In the cycle after each reset ends the bench checks the readies low (high one cycle later), res_valid and res_last low, no AXI response and AXI readies only for a request at edge r, and it reads STATUS, DONE, both counters, FORMAT, KBLOCKS, RESULTS and both high words first. A read is judged only where no access or run since the reset could have changed it. | Every bench run, without the reads in +test=workload, whose access timing sets the power windows. make check-tests-fail-once (bench_reset_value: res_last set by the core reset)
   VR-6 | Mutant draw with --seed 7 on the bench before these changes (run R21): the tile caught 29 of 30 and 19 of 20, the top 29 of 30 and 16 of 20. Survivors: tile 19 (bit 11 of the accumulate adder's near-path difference stuck at 1 in the leading-one search) and 98 (tile_reset stuck at 0); top 22 (the block rounder's sticky bit stuck at 1), 100 (the latch of BUSY_CYCLES_HI clocked outside the AXI reset instead of in it), 101 (tile_reset stuck at 0 in the root gates' enable), 105 (tile_reset stuck at 0) and 108 (bit 26 of the stall count stuck at 0). | Minor | 19: +test=vectors adds a cancellation sweep in the accumulate adder and in the final sum from every leading-one position of the near-path difference. 22: +test=vectors adds a sweep of rounding ties with every sticky bit. 98, 101 and 105 show at no port, because a reset of minimum length also empties the pipeline with bubbles. 100 and 108 need counts of 2^26 or more. | The same draw on the changed bench (run R22): tile 30 of 30 and 19 of 20, top 30 of 30 and 16 of 20, with 19 and 22 caught by +test=vectors and 98, 100, 101, 105 and 108 left. make check-reset-state (98 and 105, and 101 with the stall held high), make check-counter-carry (100 and 108). The default draw on the changed bench (R19, R20) left the survivors of VR-1 to VR-3

4 Items from the review of the release 1.1 plan
===============================================

The plan of release 1.1, which recovers area and power from hold buffering
and repeaters, was reviewed before the work. Its cases are given in the
following table, with the run or check that covers each. Runs are named as
in the run records.

.. csv-table::
   :header-rows: 1
   :delim: |
   :widths: 6 34 8 30 22

   ID | Failing case | Severity | Fix | Cover
   PR-1 | A scan chain link joins flops of two clock-gate branches. With the 5% derates on the clock paths beyond their common point, early launch against late capture, two top branches that part near the root differ by about 10 ps, and at FF a bare link has about 15 ps of room before the repair margin. In release 1.0 repair put 5,089 hold buffers on the top's links and 421 on each tile's. | Minor | After the tree, each chain segment is ordered one clock net at a time, from the latest mean arrival to the earliest, so that a link launches no earlier than it captures; links between branches remain only where one branch ends (specification, section 8). | make chain-links (links by skew at FF on the final layouts, with the hold cells on them: more than 10 ps of skew on 528 tile links and 1,923 top links in release 1.0, 64 and 65 in release 1.1, runs R27 and R29), sign-off slack in func and shift, make check-flat-timing
   PR-2 | Hold repair takes one cell for a whole round, the one with the best delay per area, and checks setup only at the corners loaded. An HB4xp67 (about 70 ps at SS) on an endpoint 5 ps short of hold with +40 ps of setup leaves it at about -33 ps at SS. | Serious | The hold cells are barred from every repair but hold repair. Rounds with both corners loaded, which time setup at SS, may take all four sizes; the round at the fast corner alone takes only HB1xp67_ASAP7_75t_L, and setup at SS alone is timed after it against a floor that stops the flow (specification, section 11.4). | The slow check stage of the top's flow (flow/isobar_dpa/slow_check.tcl, report 6_1_hold_slow), sign-off setup at SS at both levels
   PR-3 | The scan flop keeps a hold check on D while scan_en is 1. A tile whose func budget drops the input hold buffers while its shift budget keeps a minimum input delay of 0 ps fails shift hold at FF by about 30 ps on the operand and control pins. | Serious | The minimum input delay of 40 ps stands on a_data, b_data and ctl in both modes, in the SDC and in the port budgets. | Tile sign-off slack in shift mode (R27), make check-flat-timing (flat shift hold at FF)
   PR-4 | The tile's minimum input delay is an assumption about the top. A top whose tree brings an operand to the first tile early breaks hold inside the tile while both levels pass alone. | Serious | The top's hold repair times the tile pins by the tile's view and puts the delay that they need ahead of the first tile's repeater, once for the four tiles of a row or column. The derivation is in the specification, section 11.2. | make check-flat-timing (flat hold at FF across the hierarchy in func and shift, and the earliest data at each tile's pins against its registers' early clock arrival)
   PR-5 | Repair margins that are not derived from the sign-off bounds either give slack away or leave the layout short of the bounds at sign-off. | Minor | Each margin is the sign-off bound plus the largest optimistic offset that the correlation found plus a small guard, and the hold cells that this costs count against the goals (specification, section 11.4). | make correlate on the release 1.1 layouts, the sign-off goals of both levels
   PR-6 | The hand-off copied the constraints, which source the sign-off installation's clock-arrival helper by absolute path. One SDC resolved at SS asks about 145 ps of needless hold delay at FF on 1,088 operand bits, and one resolved at FF takes about 145 ps from the 430 ps operand budget at SS. Folding the plain mean arrival reads 9 to 29 ps more margin than sign-off, whose reference register takes the derates. | Serious | One SDC for each mode and corner, timed from the clock ports, with that corner's early and late reference arrivals and each output's reconvergence credit folded in. | make check-handoff-sdc (each port's setup and hold slack by the level's model with the hand-off SDC against the final layout with the committed SDC, within 1 ps), make check-handoff-sdc-fail-once (the other corner's file fails by 74 to 166 ps)

5 Items from the review of the release 1.2 plan
===============================================

The plan of release 1.2, which adds spare cells to both levels and mends the
findings of release 1.1's review, was reviewed before the work. The review
worked cases by hand from the requirements and the documents and run records
of release 1.1. Its cases are given in the following table, with the run or
check that covers each. Runs are named as in the run records.

.. csv-table::
   :header-rows: 1
   :delim: |
   :widths: 6 34 8 30 22

   ID | Failing case | Severity | Fix | Cover
   ER-1 | The operand FIFO entries are the top's port registers, 4,352 of its 6,411 registers. Clocking them 30 ps earlier at SS to give the input ports hold room pulls the mean clock arrival 20.4 ps along with them: at FF they end only about 6 ps before the mean, less than one HB1xp67 (15.5 ps), and every other register comes 20.4 ps later against the mean, where the port-register skew of release 1.1 is already 39.0 of 47.6 ps. | Serious | The entries' clock stays. The hold that an operand port bit needs at FF is derived with its entries at the mean (specification, section 11.2.1), the hold cells of release 1.1 were found to stand mostly ahead of the port buffer, shared by the four entries, and the flow now gives each bit its delay once behind its port buffer, ahead of its fanout to the entries, before hold repair. | Hold cells behind the operand input ports, 4,317 in release 1.1 against 2,762 in release 1.2 (scripts/port_hold_cells.py on the final layouts, R35); sign-off hold at FF +13.0 ps and port-register skew 40.8 ps at the top (R35)
   ER-2 | Lowering the tile's minimum input delay does not hold: the top's hold repair times the tile pins by the tile's view, so whatever the tile adds behind its pins the top's delay shrinks by, and column 0 again arrives inside any budget. One HB1xp67 on half of the 272 operand pins costs 7.9 um2 and on all of them about 0.057 mW, against about 6.7 um2 and 0.054 mW left under the tile's goals once the spares are in. | Serious | The budget stays 40 ps. The top's copy of the tile's timing views floors the hold requirement of each a_data, b_data and ctl pin at the budget against the tile's early clock arrival at its registers, so that the top's hold rounds and sign-off of the top in both modes hold the pins to it (specification, section 11.2). | make check-flat-timing: the earliest data at every tile pin against the budget, in func and shift at SS and FF (at least 87.1 ps at FF, R35); make check-flat-fail-once: the check fails on a pin 1 ps inside the budget
   ER-3 | A spare flop kept from repair by dont_touch stops the clock tree builder, and the spares go in before the tree. | Serious | dont_touch is set on the spare gates, the tie cells and the tie nets only. The spare flops are placed FIXED with their clock, data, scan input and scan enable tied low, so that the tree neither drives nor balances them. The spares go in after global placement, on the free sites of the legalized rows, so that no placed cell moves for them (specification, section 9.6), and the spare check runs after every stage from placement on. | scripts/check_spares.py after every stage of both levels (make tile-spares, make top-spares) and on both final layouts (R35); make check-spares-fail-once: the check fails on a resized, a removed, an input-connected and an output-connected spare, the reset checks on a clocked spare flop and the scan check on a flop off the chains
   ER-4 | The die cannot grow to relieve the south-east corner of the east margin: it is 79,549.8 um2 against the outline goal of 79,550.0 um2, one more row breaks the goal, and a wider east margin moves all 16 tiles. A spare cluster beside the register file would land in the crowded 18 x 20 um corner. | Serious | The die stays. A 40% partial placement blockage over the corner during global placement and placement regions for the drain's last two rows beside their tile rows spread the corner; no spare stands in it; every detailed route records its router calls, the retry with other seeds is gone, and a route that leaves violations stops the flow (specification, sections 9.1 and 11.4). | Router calls of every detailed route of both levels (reports/STAGE.router_calls.txt, scripts/router_calls.py): every route of both levels closed at its first call, and the top's ECO round had no miss to route; make check-router-calls fails on a route that closed at its second call (R35 and R38)
   ER-5 | Full DRC coverage of the top by draws is open-ended. A draw favours windows that hold more of the top's wires: seven draws on release 1.1 covered 493 of 810 windows, against about 640 for uniform draws, and the new windows per draw fell to about a tenth of those left, so about 67 draws would be needed, and any rebuild voids them. | Minor | Draws are made only on the release layout, at least twelve, and each window never drawn is listed with the top-level signal nets that it holds and whether it lies over a tile, whose inside the tile's own draws cover. | The DRC draw record of release 1.2 in its run record (scripts/drc_windows.py, R36): fourteen draws on the release layout covered 587 of 810 windows with no judged marker; 207 of the 223 left lie at least half over a tile

6 Items from the review of the release 1.3 plan
===============================================

The plan of release 1.3, a metal-only change of the top on release 1.2's
spare cells, was reviewed before the work in the same way. EC-1 to EC-5 are
its cases. EC-6 and EC-7 were found while the change was built, and the plan
was corrected for them. The cases are given in the following table, with the
run or check that covers each.

.. csv-table::
   :header-rows: 1
   :delim: |
   :widths: 6 34 8 30 22

   ID | Failing case | Severity | Fix | Cover
   EC-1 | The top routes clock nets on M4 to M7, so a leaf that spans rows has M5 or M7 wire. Routing a whole leaf again to add a flop's clock pin changes held layers and moves every sink on the leaf, where the port-register skew stands at 40.8 of 47.6 ps. rst_n spans the die on M5 in the same way. | Serious | A changed net keeps its wires and only its new pins are routed, to a tap on its own M2 to M4 wire, on M1 to M4. The clock stubs leave the clock nets' M4 to M7 rule, with the reason in the specification, section 13.4. The reset term taps a branch of the rst_n tree beside the change, and the layers of every touched net are listed before the route. | Sign-off's frozen check of the changed top: base layers, placement, ports, pins, outline and M5 to M9 with V4 to V8 unchanged (R39); port-register skew 40.8 ps and flat timing of the changed top (R39)
   EC-2 | A used spare keeps its name, because a renamed cell reads as removed and added. The reset checks then find its clock pin off a tie net, the spare check and the hand-off list find its inputs off their ties and its output connected, and the chain check stops at a spare flop on a chain. | Serious | The ECO writes a list of the used spares (instance, role, nets), and every check that matches spare names reads it, counts the used spares as functional and still checks their sites. | make eco-own-checks on the changed top: the spare, reset, scan shift, flat timing and clock tree checks (R39); make handoff: the spare list with the used spares marked (R40); make check-spares-fail-once: the spare check fails on a used spare left out of the list and on one listed on another net
   EC-3 | VERSION is a dpa_pkg constant and the tile's design lists that package, so patching it changes the tile's RTL under the changed top's configuration, and the levels check then needs a tile signed off on other RTL. | Serious | The version goes into the register file's own ID value, and dpa_pkg stays as it is. | make eco-sources fails where a patched copy of a tile file differs from rtl/; sign-off's levels check of the changed top (R39)
   EC-4 | The concern was that a configuration of another name must include a locked limits file of that name. | None | The changed top's configuration includes the top's locked limits, which serve, and its own goals stay in the project's configuration. The record check needs its own row, made with --record. | Sign-off's lock and record checks of the changed top (R39, R40)
   EC-5 | held_clear rises at the axi_clk edge T, which is also a clk edge. An event sampled at T sets result_held and the clear at T + 952 ps removes it, so a set in the cycles of a clear does not win at T. | Minor | The clear covers every event sampled up to and including the edge that takes the write, and events from the next clk edge on are kept (interface specification, section 5.5). | +test=result_held: one held beat at T - 952, T, T + 952 and T + 1904 ps, each read at T and at T + 1904
   EC-6 | held_clear is high for a whole axi_clk period, which holds the clk edges T + 952 and T + 1904. With the plan's two flops the clear acts at both, so an event sampled at T + 952 sets result_held and the clear at T + 1904 removes it, against the rule of EC-5. | Serious | held_clear_seen, a third flop on clk, copies held_clear one clk edge later, and the clear acts only where held_clear is high and its copy low (specification, section 13.1). | +test=result_held: the beat at T + 952 is read set at T + 1904; the bench fails on a copy of the register file whose clear acts at both edges
   EC-7 | The patch needs 17 gates and 3 flops, against 9 to 13 gates and 2 flops by the plan's hand count, and its gate types need three clusters. Only east_row_3 of the east margin's clusters lies within 70 um of the register file, and no free-running clk leaf lies in the east margin, so the other east margin clusters would put 75 to 220 um of M1 to M4 wire on each connection. | Minor | Spares are taken from the clusters nearest the change, as many as its cells need: counters, sequencer and east_row_3, all within 30 um of its centre (specification, section 13.2). | The mapping report of the changed top (reports/7_map.rpt) and the spare check with the used list (R39)

7 Items from the review of the release 1.4 plan
===============================================

The plan of release 1.4, a base-layer revision of the top that carries
release 1.3's change in its RTL, takes back hold cells and clock skew at
their cause and places spares near the logic, was reviewed before the work
in the same way. BR-1 to BR-5 are its cases. The cases are given in the
following table, with the run or check that covers each. The revision is
built (R50, R62 with the clock fixes, R63 with the ports' hold cells
trimmed and R66 with the FIFOs' clocks aligned), its top passes sign-off
(R63, R66), and it is released as release 1.4 (R67), with every case met as
the cover column says.

.. csv-table::
   :header-rows: 1
   :delim: |
   :widths: 6 34 8 30 22

   ID | Failing case | Severity | Fix | Cover
   BR-1 | Sign-off times a tile pin from the late clock at the pin, so its hold slack is the flat figure less about 57 to 63 ps: a flat 40 ps reads about -20 ps and 60 ps about 0 ps, below the top's +5.2 ps bound, while the flat check passes. | Serious | The tile pins get their hold delay from a step of their own ahead of stage 0 of each operand chain, aimed by the flow's estimate at 14 to 17 ps at FF, since sign-off read the pins 4 to 7 ps below the flow (R47c); the hold rounds leave the pins out, and the fast round mends a pin that routing leaves below 13 ps (12 ps up to R63), and trims the cells of a chain that lies above the window once the FIFOs' clocks are aligned (specification, section 11.2). The flat check keeps the 40 ps. | Sign-off hold at FF +6.0 ps over all endpoints in func and shift, at u_tile_r3_c3/b_data[55], within the window's +6 ps (R66; R63 and R50 +5.7 ps, 0.3 ps under it); flat check at least 69.6 ps at FF in func and shift (R66); hold cells into tile pins 208.1 um2 (R66) against 215.7 um2 (R63) and 272.1 um2 (R35)
   BR-2 | The hold and area targets rested on that window: at 3.4 um2 a ps of pin figure and about 140 um2 at the FIFOs, the top's cells land at about 4,620 to 4,650 um2. | Serious | Top cell area goal 4,650 um2, hold cells at most 560 um2, power at most 63.43 mW, skew across the hierarchy at most 75 ps at SS. | Met in R63: top cells 4,599.2 um2 and hold cells 497.3 um2, once the fast hold round trims the operand ports' hold cells counted from the register nearest the mean (193.7 against 323.2 um2 in R62); power 63.35 mW (sign-off); skew across the hierarchy 68.2 ps at SS (own check; R50 118.5 ps). Met in R66, with the FIFOs' clocks aligned: top cells 4,605.3 um2, hold cells 501.3 um2, power 63.34 mW, skew across the hierarchy 68.2 ps. R50 and R62 had missed area (4,725.8 and 4,728.7 um2), hold cells and power. Three builds are recorded in the run record of release 1.4
   BR-3 | Clocking an issue register behind the same gate level makes it earlier, and every tile pin behind it needs more delay, while the entries stay early in the hierarchy's skew. | Serious | The issue registers stay at leaf time. The entries' branches were to be brought to the issue register by delay cells per FIFO; the ports' hold is derived again by the port step with the new arrivals. | Entry to issue skew at FF (make check-fifo-skew): all eight FIFOs within 8 ps, at most 6.8 ps (u_fifo_a3), once the fast hold round aligns each FIFO's groups on the routed wires with 12 delay cells and the ECO round and the slow check read the constraints after their wires (R66; R63: u_fifo_b1 29.8 ps, u_fifo_b2 8.9 ps, u_fifo_b3 21.1 ps); delay cells per FIFO at the tree stage broke the slow check in R48b, R49, R49d and R56, and moving a FIFO's issue gate only with its entries in R60; hold cells between registers 92.9 um2 (R66) against 68.4 um2 (R63) and 178.9 um2 (R35)
   BR-4 | With the patched bench locked, main fails the lock check until tb/ is folded, release 1.3's patch no longer applies to rtl/, and its start layout can no longer be built from main. | Serious | tb/ and rtl/ are folded from the locked bench and release 1.3's RTL patch; the ECO stage leaves make signoff, make release and CI and keeps its patch folder and start layout as make variables; release 1.3 stays buildable from its commit. | Sign-off's lock check and the bench, coverage and mutants on the folded RTL (R50, R62, R63, R66, and the release run R67); CI on 774890d, after release 1.4
   BR-5 | One cluster near the register file cannot carry a change like release 1.3's, which needed three, and the register file sits in the crowded corner. | Serious | 29 clusters: release 1.2's 16 at placement and 13 after the clock tree, three of them within 20 um of the register file's registers outside the corner; the spare check reports the spares by type within 20 um of each unit and fails a plan that lacks the register file's three (specification, section 9.6). | The spare check on every stage and the final layouts of R50, R62, R63 and R66 (every unit's own clusters within 20 um); make check-spare-units-fail-once

8 Not reviewed
==============

Wire delay, insertion delay, the broadcast, result and port paths with wire,
and the IR drop shares were not reviewed, because the technology LEF carries
no resistance or capacitance. Placed timing and the first sign-off runs must
settle them.
