Design review
=============

The plan was reviewed before design work, by reading concrete cases through it, and fixed.
A second reading of the plan added cases 13 to 16.
The ECO plan (Designed in for the ECOs) was then reviewed in the same way, by an independent reading of the statement of work and the plan alone, which added cases 17 to 21 (case 19 does not hold).
The spare plan for metal-only changes (Designed in for the ECOs, Spares) had the same kind of reading, which added cases 22 to 33 (case 33 does not hold).
Run 024's floorplan checks added case 34.
Each row gives the failing case, its severity, the fix (or the reason for none) and the test or run that covers it.
Bench runs are named by their plusargs (``test=workload``); flow checks by their make target.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With out_ready registered at the pin, a ready pattern of low, high, high sends one result twice, and high, low loses one.
     - serious
     - out_ready drives the unload enable of a two-entry output buffer directly; out_valid and out_data come from the head entry's flops.
     - ``test=random``: random out_ready, each result checked to arrive exactly once and in order.
   * - 2
     - Latency is H + L, not 160 minus L. Holding the last beat until 32 cycles remain gave 158 cycles, and a pipeline 13 cycles longer broke 170 while still meeting throughput.
     - serious
     - The last beat is held until at most H = 8 cycles of the current block remain, and H + L is the binding budget.
     - ``test=workload``: FIGURE latency_cycles (worst block) against 170.
   * - 3
     - SRAM contents after power-up or scan are arbitrary, and a one-bit frame tag cannot tell frame f from f+2, so a block can take random or old vectors and mask from the lines.
     - serious
     - 240 column-valid flags beside V, cleared by rst_n and when a block of a new frame starts, set at write-back; the row tag must equal the row above.
     - ``test=edges`` (first frame, first row, a column skipped for a frame); gate-level simulation from random memory contents (sign-off gatesim).
   * - 4
     - With an all-ones mask every outside sum is zero, so background falls to candidate 0 by the index rule and the all-ones mask is passed to the block below.
     - serious
     - A one-sided mask never starts a pass and is replaced by the default mask, which is two-sided at reset.
     - ``test=onesided``: a horizontal edge under a single-vector block above, checked against the model.
   * - 5
     - Windows and descriptors paired by arrival order: after rst_n alone in mid-traffic, or one 75-beat window, every later block gets another block's pixels.
     - serious
     - win_tag on every beat, framing by win_last, the older of a mismatched window and descriptor dropped, the last beat held until its own descriptor is queued.
     - ``test=resets``, ``test=malformed``.
   * - 6
     - ECO B's stop path (compare, 64-bit reduction, CTRL gating, about 1 mm to a flop by the sequencer) adds 2.2 to 2.6 ns to the mask path, beyond the 2 ns kept.
     - serious
     - The pass counter sits in the pass bay; spare flops and gates sit beside the mask register; ECO B registers a mask-unchanged flag and ends the loop a cycle later.
     - Mask path setup slack at slow in every placed and routed run (at least 2 ns); ECO B's own sign-off run.
   * - 7
     - The standing macros (784.48 um) need a 208-row core (786.24 um), so at 46% about 522,000 um2 of cells after scan, not 460,000.
     - serious
     - The size gate is stated on the core. Below it the trial uses a 208-row core, recorded as a departure.
     - First synthesis area (plan, Size and outline); ``scripts/check_floorplan.py`` (macro orientation and fit).
   * - 8
     - The loader wrote the window banks during the preamble's current-block reads, on single-port banks.
     - moderate
     - The loader stalls while the engine reads the window banks (preamble and matching).
     - ``test=workload`` with both streams always valid, against the model.
   * - 9
     - With 8 lanes passes 2 and 3 also fell to 8 errors a cycle, which misses the latency.
     - moderate
     - With 8 lanes each bay packs two half rows into one error word, so passes still read 16 errors a cycle.
     - LANES choice and its L in the plan (Cycle budget); a bench build at the shipped LANES.
   * - 10
     - A 64-bit default mask written as two registers could be copied half new, and presetn during a capture reset the source under the sampler.
     - moderate
     - The crossing reads a pclk holding register that presetn does not reset, loaded at the start of a round; DEFMASK_HI commits the whole mask.
     - ``test=defmask`` (mask written while blocks run), ``test=resets`` (presetn in mid-handshake).
   * - 11
     - SRAM input hold binds at the slow corner (A_DIN about 1.03 ns, A_ADDR 0.89 ns), more than one delay cell gives.
     - moderate
     - About 1,100 hold cells planned beside the pin edges.
     - Hold slack at slow and fast in the first full sign-off run.
   * - 12
     - The clock cannot share leaves with the SRAMs (fanout limit 8), and a trunk fed from the west put the me_* and out_* registers 0.9 to 1.3 ns apart.
     - moderate
     - The clock runs to the pass bay and splits east and west with matched bay subtrees (plan, Clock trees).
     - The port-register skew script (run 012: within +84 ps of the mean at slow) and sign-off's clocks check.
   * - 13
     - rst_n alone after 40 beats of window T: the remaining 36 beats arrive as a short window with T's tag, and descriptor T then matches it. The block either never starts or runs on misplaced beats.
     - serious
     - A beat with a new tag also starts a new window, and only a window of exactly 76 beats with one tag can start a block. The short window is discarded, and descriptor T is then dropped by the age rule against the next window.
     - ``test=resets`` (rst_n in mid-window, then the cut window's remaining beats); ``test=malformed`` (tag change inside a window).
   * - 14
     - After rst_n alone the frame count restarts, so the age rule can discard every descriptor for about 1.7 s while a stale window blocks the stream.
     - serious
     - When window and descriptor frames differ by more than one, both are dropped and the next pair is compared.
     - ``test=malformed`` (frame gap between window and descriptor).
   * - 15
     - ECO B's enable bit would cross to clk straight from the APB register, unlike the held configuration, and can go metastable while a round is in progress.
     - serious
     - ECO B takes a holding flop for the bit from the pclk spares, loaded with the holding register and not reset by presetn, and feeds the clk copy from it. The base reserves the bit and reads it as 0.
     - ``test=exitcross`` (ECO B bench: 40 blocks under presetn must keep the bit, and the bit set while blocks run); the crossing check of ECO B's sign-off configuration.
   * - 16
     - A default mask written as all ones is itself one-sided, so a block without a valid entry above selects candidate 0 as background whatever the picture.
     - moderate
     - An all-ones or all-zeros committed default mask is replaced by the reset value (0x0F0F0F0F0F0F0F0F) in the engine.
     - ``test=onesided`` (default mask written as all ones).
   * - 17
     - ECO B: the plan said neither what the mask register holds when pass 1's new mask loads nor which loads set ``exit_check``. A first mask that bypassed the register would compare pass 1 with the previous block's final mask (or the reset value after rst_n) and could stop a block after one pass. A setup load that set ``exit_check`` would decide before matching.
     - serious
     - None needed in the RTL, which already loads the block's first mask into the mask register at setup and sets ``exit_check`` only from the load at the end of a pass that is not the last by ``final_pass`` (PASSES 0 counts as 1). The plan now says so.
     - ``test=exit`` (ECO B bench): a block from the default mask D after one that ended on D, copies of two-pass blocks right after them, and the first block after rst_n, whose pass 1 gives the final mask before the reset.
   * - 18
     - ECO B: the spare flops were placed before clock tree synthesis and hang on the pass bay's tap, not under the mask register's branch, which is 0.3 ns late. The flag flop then captures 0.3 ns early, and the flag path keeps 2.0 - 1.3 - 0.3 = 0.4 ns, not 0.7.
     - moderate
     - The plan's register table gives each new flop's real leaf, and the flag path is budgeted at 0.4 ns at slow (about 0.7 ns on run 012). The clock tree stays as built. The first layout, with one flag flop on ``mask_d == mask_q``, missed setup by 0.161 ns (run 020), so the compare now takes the mask that a pass loads and registers each quarter of the bits in a flop of its own.
     - Setup slack of the flag flops (u_engine.u_assign.quarter_unchanged[3:0]) in ECO B's routed run and its sign-off.
   * - 19
     - ECO A: with ties to background, a pass in which f equals b ties every pixel, so without an override the mask would be all zeros, not all ones as the Function section says.
     - moderate
     - Does not hold: the base RTL ORs ``same_candidate`` into every bit ahead of the mask register and the model returns all ones, and ECO A keeps both. The plan's ECO A section now states the outcome.
     - ``test=ties`` phase 3 (ECO A bench): 8 single-vector blocks whose last pass has f equal to b, each all ones.
   * - 20
     - ECO B was not tested with PASSES 0 or 1 and the bit set, after rst_n alone in mid-traffic with the bit set, or with a block offered in the first cycles after rst_n ends.
     - minor
     - Bench phases added for each.
     - ``test=exit`` phases 5 to 8 (ECO B bench).
   * - 21
     - A CTRL write just after a round starts waits for the next round, so a write in the last 25 cycles or so of block N can first change block N+2, and "the results change once, after the block in progress" is not guaranteed.
     - minor
     - The revision's interface note gives the copy's window (5 to 25 clk cycles after the write), and the bench predicts the first changed block from the write and the last beats.
     - ``test=exitcross`` phases 1, 3 and 4 (ECO B bench).
   * - 22
     - The spares that the plan describes stood in no measured layout: both ECOs added cells (66 and 260) and used no spare gate, and the old mask cluster (132 cells abutted beside u_bank_e1) broke the plan's own keep-out and spacing. The spares' area was missing from the size budget.
     - serious
     - The base is rebuilt with the spare plan, and ECO A is taken as a metal-only change on it, with ``base_layers`` in its frozen keep list. ECO B's metal-only form missed the flag path's setup in two attempts (plan, Metal-only form of ECO B), so ECO B stays an all-layer change. Size and outline gives the spares' area.
     - Run 025 (runs/025-release.rst): SIGNOFF PASS for the rebuilt base and both revisions; ECO A's frozen check, which compares every cell and its place, fill included, with the base, finds the base layers unchanged (0 cells added, moved, resized or removed by the ECO stage; 25 spare tie cells connected).
   * - 23
     - ECO B's flag path: the plan's 1.3 ns for the compare measured 1.98 to 2.43 ns, and the flag slack follows the base's mask slack less about 2.2 ns. Drive-1 spares with wire between them and no repair stage may miss.
     - serious
     - The ECO stage times the change on placement estimates before it routes (reports/eco_estimate_setup.txt) and refuses a routed miss. The revision's RTL patch now splits the compare by pixel column into eight flag flops, not the base. The case holds: the metal-only form missed by 3.649 ns routed (quarters) and by 2.004 ns on the estimate (columns), and ECO B stays an all-layer change.
     - ECO B's metal-only routing stage on run 022's trial base (eco_summary.txt, eco_estimate_setup.txt); runs/024-spares.rst. The all-layer form of run 025 keeps the flag path at +0.265 ns (runs/025-eco-b-flag-path.txt).
   * - 24
     - The mask update path loses more than "a few tens of ps" to the compare's load: ECO B's placed form took it from +2.399 to +1.946 ns.
     - moderate
     - The plan budgets the measured loss, and the base keeps at least 2 ns before it.
     - The final stage's mask update path of the base and of ECO B (final_mask_path.txt).
   * - 25
     - nand4 and nor4 stood only in the compare groups, 16 of each, and the eighths fallback alone would need 16 nand4.
     - moderate
     - Each compare group holds two nand4 (32 in all), and the plan lists what remains after ECO B by kind.
     - scripts/check_floorplan.py (spare counts by bay and kind) on the base; ECO B's patch report (spare kinds used).
   * - 26
     - Every per-bit gate of the compare takes ``same_candidate``, whose net is already at the fanout limit, and the mapping had no buffer.
     - moderate
     - The patch moves new loads beyond the fanout limit behind spare buf_2 cells in groups of nearby pins, and each compare group holds a buf_2.
     - ECO B's sign-off (fanout, slew and capacitance) and its patch log.
   * - 27
     - The register table put ECO B's flops in the pass bay, while the metal-only form takes flops nearest to their inputs, and new nets of about 1 mm (the clk copy to the block's flop) had no buffers in a change that cannot add any.
     - moderate
     - The patch takes the nearest spare flop of the right clock and chains spare buf_2 cells on any new net longer than 500 um. In the metal-only attempts the patch took 9 and 13 spare flops (runs/024-spares.rst); the all-layer form takes the nearest spare flops too.
     - ECO B's sign-off (slew, capacitance and the 7.407 ns crossing bound).
   * - 28
     - The 16 compare groups cannot all stand within 100 um of their bits beside a 60 um keep-out.
     - moderate
     - The plan gives the real distances, which the spares report lists for each group (wanted and placed centre).
     - reports/spares.txt of the base.
   * - 29
     - ECO A as 64 pin ties needs constants shared up to the fanout limit, and the equality comparators must keep their inputs connected.
     - moderate
     - The patch ties each pin to a free tie cell of the spares shared by up to eight pins, leaves the base's comparators in place with their inputs, and takes the nets that lose every load off their drivers.
     - ECO A's sign-off (equivalence with the patched RTL, fanout, frozen base layers).
   * - 30
     - A metal-only change cannot add delay cells, so a short new path could miss hold at fast.
     - moderate
     - The ECO stage reports hold at fast on placement estimates and after routing, and refuses a miss.
     - Each revision's routing stage and sign-off (hold at fast and typical).
   * - 31
     - The reserve may not fit a plausible late change: a new n-bit configuration field that crosses like EARLY_EXIT needs 2n pclk flops.
     - minor
     - None beyond stating the limit: after ECO B the control bay keeps six pclk spare flops, so a field of up to three bits fits.
     - Stated in the plan (Spares).
   * - 32
     - A spare diode 20 to 100 um from the pin at fault may not protect it, and there is no step after the third round.
     - minor
     - A diode is taken only where the routed change breaks the rule, nearest to the pin at fault, and a net still breaking it refuses the database.
     - Each revision's routing stage (antenna_eco.txt) and sign-off's antenna check.
   * - 33
     - Chains stitched by location could link a pclk spare to the clk spare beside it, with several ns of hold skew in shift mode.
     - minor
     - Does not hold: the stitch stage builds the chains of each clock apart (eight on clk, one on pclk).
     - scripts/check_floorplan.py (every chain on one clock) and scripts/scan_shift.py on each revision.
   * - 34
     - A group is 43.2 um wide and reaches into the tiles each side of the 20 um tile that its place was chosen by, so a busy neighbouring tile goes unseen: on run 024's global route the tile east of spare_compare_14's own reached 0.754 (Metal5 and Metal3 across it), over the 0.75 that the plan allows under a group.
     - moderate
     - The spares stage judges a place by the busiest estimate tile under the group's whole width.
     - scripts/check_floorplan.py (spare congestion) on the global-route database of run 025: 50 of 50 groups at or below 0.72.
