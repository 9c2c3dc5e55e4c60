Feale-BBE plan
==============

Feale-BBE is the boundary-block estimator of a 1080p120 frame-rate converter.
For each 8x8 block that the motion estimator flags as straddling a motion edge, it returns a foreground vector, a background vector and a 64-bit pixel mask for the occlusion interpolator.
It is one flat level, bbe, in IHP SG13G2 with eight single-port SRAMs, clocked at 135 MHz (clk, 7.407 ns, 2,000 cycles per 67.5 kHz line), with an APB register file on an asynchronous 50 MHz clock (pclk).
Ports, fields and registers are in the interface note.

Function
--------

This section is the reference for the model (model/bbe_model.py) and the testbench.

Candidates
~~~~~~~~~~

A block has eight candidate vectors.
Candidates 0 to 5 are the descriptor's vectors 0 to 5.
Candidates 6 and 7 are the foreground and background vectors of the block above, from the vector line, when the entry above is valid, and the zero vector otherwise.
Every candidate is clamped when it is taken: dx to the range -16 to +16 and dy to -8 to +8.
The window then always contains the displaced block.

The entry above is valid when the column's valid flag is set and the entry's row tag equals the block's row minus one (modulo 256).
The 240 column-valid flags are cleared by rst_n, and cleared when a block starts whose frame count differs from that of the previous block started since reset.
Frame counts are compared as 8 bits, so a block that starts a multiple of 256 frames after the previous block, with none between, is taken as the same frame.
A block's write-back sets the flag of its column (columns 240 to 255 have none).

Errors
~~~~~~

For candidate ``k`` with vector ``(dx, dy)`` and pixel ``(c, r)`` of the block:

``e[k][8r+c] = min(|cur(c, r) - win(c + dx, r + dy)|, CLIP)``

where ``cur`` is the current block from beats 72 to 75 and ``win`` the window from beats 0 to 71.

First mask
~~~~~~~~~~

The first pass uses the above block's final mask (from the mask line) when the entry above is valid, else the default mask.
The effective default mask is the committed DEFMASK, or 0x0F0F0F0F0F0F0F0F when DEFMASK is all ones or all zeros.
A mask that is all ones or all zeros never starts a pass: at the start of every pass it is replaced by the effective default mask.
Result bit 111 is set when the first pass starts from the effective default mask, either because the entry above was not valid or because its mask was one-sided.

One pass
~~~~~~~~

With mask ``m`` (bit ``n`` = 1 for foreground), for each candidate ``k``:

- ``IN[k]`` is the sum of ``e[k][n]`` over the pixels with ``m[n] = 1``,
- ``OUT[k]`` is the sum over the pixels with ``m[n] = 0``.

The foreground candidate ``f`` has the lowest ``IN``, and the background candidate ``b`` the lowest ``OUT``. Ties go to the lower index.

Each pixel is then assigned: ``a[n] = 1`` (foreground) when ``e[f][n] <= e[b][n]``, so that ties go to foreground.
The new mask is the 3x3 majority of ``a``: ``m'[8r+c] = 1`` when at least 5 of the 9 values ``a[8 r' + c']`` with ``r' = clamp(r+i)``, ``c' = clamp(c+j)`` for ``i, j`` in {-1, 0, 1} are 1, where ``clamp`` limits to 0 to 7.
At a block edge the nearest row or column is used again, so every pixel has nine votes.
If ``f`` equals ``b``, the new mask is all ones.

Passes and result
~~~~~~~~~~~~~~~~~

The engine runs ``P`` passes, where ``P`` is PASSES (0 and 1 both run one pass).
Each pass after the first starts from the previous pass's new mask, after the one-sided replacement.
The result is the last pass's ``f``, ``b`` (vectors and indices) and new mask ``m'``, which can be one-sided.
The vector line entry at the block's column is written with the row tag and both vectors, and the mask line entry with ``m'``.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - bay
     - job
   * - reset synchronizers
     - u_clk_reset, u_pclk_reset
     - control
     - asynchronous assert, two-flop release, bypassed by test_mode
   * - register file
     - u_regs
     - control
     - APB slave, registers, pclk side of the handshake
   * - configuration copy
     - u_config
     - control
     - clk side of the handshake, configuration copy, counters
   * - descriptor queue
     - u_desc
     - control
     - me_* input register, skid entry, queue
   * - window loader
     - u_loader
     - pass
     - win_* input register, framing, tag pairing, window bank writes, last-beat hold
   * - engine
     - u_engine
     - even, pass, odd
     - sequencer, two line bays (current block copy, alignment shifters, lanes), accumulator, candidate buffers, selector, assignment, pass counter
   * - result
     - u_result
     - result
     - block start, line reads, candidates and first mask, column-valid flags, write-back, output buffer

A block goes through these phases.

- Start. A good window whose last beat was accepted, the descriptor with its tag at the queue head, an idle engine and a valid configuration copy start a block.
  The configuration copy is captured for the block.
- Preamble. Each line bay copies the current block from its own window banks, while u_result reads the vector and mask lines at the block's column and resolves the candidates and the first mask.
- Matching, which is also pass 1. Each cycle both bays read one row of one candidate from their bank pair, align it, and compute eight (LANES = 16) or four (LANES = 8) clipped errors each.
  The errors go to the error banks and straight to the accumulator.
- Passes 2 and 3. The accumulator reads the errors back, 16 per cycle, candidate by candidate.
- Selection and assignment after each pass. The selector keeps the best candidates and their errors in the winner registers, and the assignment array computes the new mask in one cycle.
- Result. The result waits for a free output buffer entry, then goes to the output buffer and is written to the vector and mask lines.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents
     - words used
   * - u_bank_w0, u_bank_w1
     - 256x64
     - window lines with even y + 8, even and odd 8-pixel words; current block copy
     - 2 x 40
   * - u_bank_w2, u_bank_w3
     - 256x64
     - window lines with odd y + 8, even and odd words; current block copy
     - 2 x 40
   * - u_bank_e0, u_bank_e1
     - 64x64
     - clipped errors of the even and the odd line bay, eight to a word
     - 32
   * - u_line_m
     - 256x64
     - final mask by block column
     - 240
   * - u_line_v
     - 256x48
     - row tag and both vectors by block column
     - 240

Every macro sits behind a wrapper with the BIST port tied off, A_DLY tied high and full-word writes.
Read data is captured in a flop at the macro's pins in the cycle after the read, because the macro's clock-to-output at slow (5.2 to 5.5 ns) leaves no time for logic.

Window bank address map
~~~~~~~~~~~~~~~~~~~~~~~

Window buffer ``b`` (0 or 1) occupies words ``64b`` to ``64b + 39``.
Window line ``j = y + 8`` goes to W0 and W1 when ``j`` is even and to W2 and W3 when odd, at word ``64b + 3(j/2) + s`` for beat segment ``s = k mod 3``.
The beat's pixels 0 to 7 (the even 8-pixel word) go to W0 or W2, and pixels 8 to 15 to W1 or W3.
Current block beat ``72 + t`` goes to word ``64b + 36 + t`` of all four banks, row ``2t`` in W0 and W2 and row ``2t + 1`` in W1 and W3, so that each line bay holds the whole block.
Row ``r`` of candidate ``(dx, dy)`` reads window line ``r + dy + 8`` from one bank pair, the even and odd word that hold window columns ``dx + 16`` to ``dx + 23``, and shifts by ``(dx + 16) mod 8``.
The even line bay serves the even window line of each row pair, which is the even row when dy is even and the odd row when dy is odd.

Line memories
~~~~~~~~~~~~~

M and V are addressed by the block column. The V entry holds the row tag in ``[7:0]``, the foreground vector in ``[18:8]`` and the background vector in ``[29:19]``; bits ``[47:30]`` are written as zero and not read.
The frame is not stored, because the column-valid flags are cleared at each new frame.
Blocks do not overlap, so a block's write-back and the next block's reads never meet.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - clk
     - clk
     - 7.407 ns
     - everything but the APB slave
   * - pclk
     - pclk
     - 20 ns
     - APB slave and register file

In scan shift both clock pins carry the 20 MHz shift clock (50 ns).
rst_n and presetn are asserted asynchronously and released through a two-flop synchronizer in their own domain, bypassed when test_mode is high.
Configuration crosses to clk by a four-phase handshake that runs continuously (interface note, Configuration and counters across clocks).
Only the request and acknowledge bits pass through synchronizers; the holding registers on both sides are stable while the other side samples them, which the handshake guarantees.
Large enabled register groups use the clock gate wrapper, whose test enable is scan_en.

Designed in for the ECOs
------------------------

- ECO A (ties to background) changes the tie gate of each pixel: ``pixel_less | pixel_equal`` becomes ``pixel_less``.
  The comparator results keep their net names through synthesis.
- ECO B (early exit) compares the mask that a pass loads with the mask register, registers the result beside the mask register, and ends the pass loop a cycle later when CTRL bit 2 is set.
  The bit crosses to clk from a holding flop taken from the pclk spares, loaded with the configuration holding register and not reset by presetn, never straight from the APB register.
  In the base the bit is reserved and reads 0.
- Spares: 982 gates, 58 scan flops, 100 antenna diodes and 100 free tie outputs in 50 groups, so that ECO A, and later changes of the chip's own, change metal and via layers only (Spares below).

Each ECO is a patch in eco/ against the frozen RTL, model, case generator and testbench (and, for ECO B, the interface note), applied to a copy under build/ so that the base still builds unchanged.

- ``make eco-a-source`` (``eco-b-source``) copies the sources to build/eco_a/src (build/eco_b/src), applies the patch, writes the revision's cases there with its own generator, runs the model's tests and writes a design file that names the patched copies. The revision's cases are not committed.
- ``make eco-a-bench`` (``eco-b-bench``) runs the patched testbench through sign-off's bench check with the revision's configuration, signoff/bbe_eco_a.toml (bbe_eco_b.toml), whose design is that file. ``eco-a-function`` adds the design, coverage and mutant checks.

Spares
~~~~~~

A metal-only change can use only cells that stand in the base, so the spares are sized and placed for it.
We size them from ECO B, the larger of the two changes, mapped onto spare kinds, and add a reserve for unknown changes in every bay.
The figures below are the spares report (reports/spares.txt) and scripts/check_floorplan.py of run 025, a clean clone of e73caf0 (runs/025-release.rst); run 024 (runs/024-spares.rst) had the same kinds and counts in other places.

.. list-table::
   :header-rows: 1

   * - set
     - bay
     - groups
     - gates a group
     - flops a group
   * - compare
     - pass, by the mask register and the majority array
     - 16
     - 21: nor2 6, xor2 3, xnor2 3, nand4 2, nor4, nor3, a21oi, a22oi, nand2, inv, buf_2
     - 1 clk
   * - control
     - control
     - 8
     - 19 (reserve)
     - 1 clk, 1 pclk
   * - even, odd
     - even line, odd line
     - 4 each
     - 19 (reserve)
     - 1 clk
   * - pass
     - pass
     - 12
     - 19 (reserve)
     - 1 clk
   * - result
     - result
     - 6
     - 19 (reserve)
     - 1 clk

A reserve group holds inv 2, nand2 2, nor2 2, nand3 2, buf_2 2, and one each of and2, or2, xor2, xnor2, a21oi, o21ai, nor3, a22oi and mux2, which together build any small function of a few inputs.
Every group also holds two antenna diodes, one free tielo and one free tiehi (constants for a change, with no net), and its own tie cells.

- Counts by bay: control 152 gates, 8 clk and 8 pclk flops; even line 76 gates, 4 flops; pass 564 gates (336 in the compare groups), 28 flops; odd line 76 gates, 4 flops; result 114 gates, 6 flops. In all 982 gates, 58 flops, 100 diodes and 100 free tie outputs in 1,606 spare cells, against 35,488 cells in run 025's routed base: the reserve alone (646 gates) is 1.8% of them.
- Size. The metal-only mapping of ECO B with the compare split by pixel column took 240 spare gates and 13 spare flops on run 022's trial base, about 150 gates in the compare; the compare groups hold 336 gates.
- Flops. The 58 spare flops (50 on clk, 8 on pclk) are scan flops (sdfrbpq_1) with D tied low and RESET_B tied high, on their clock's root net before the tree is built, so the tree builder hangs them on the leaves of their bay's tap, and the scan stitch puts them in the chains of their own clock by location like any other flop. The pclk flops stand in the control bay only, since pclk clocks only the register file and its synchronizers.
- Groups. A group stands FIRM on legal sites in rows of at most 43.2 um (in run 025 at most 42.7 um wide and 15.1 um tall), with a free site between cells and a fill_1 end cap holding the free site at each end of a row, so legalization and the repairs keep it compact and the router reaches every pin. Each gate input is tied low by the group's own tie cells, at most eight inputs to a tie cell, so no spare input floats (2,618 of 2,618 spare inputs driven), and the two diodes hang on a low tie net, from which a change takes them.
- Places. The groups of a set are wanted at the centres of a k-means split of the cells that they serve (the mask register and majority cells for the compare set, all of the bay's cells otherwise). Each group then takes the tile of 20 um nearby with the least routing demand (half-perimeter of each net spread over its box, on the global placement) and cell area, each against the bay's median; tiles in the bay's busiest quarter of demand are taken only where no other is in reach. A group reaches 21.6 um each side of its tile's centre, so a place counts the busiest of the three tiles under the group's width. No spare stands within 60 um of a macro's pin edge, where the macro's pins climb through every layer (the hot column along u_bank_e1 on the congestion map), and groups stand at least 5 um apart (nearest 11.3 um in run 025).
- Congestion under the groups. scripts/check_floorplan.py holds the worst global-route tile under each group to 0.75. On run 025's global route all 50 groups pass, the worst tile under a group being 0.72 (spare_compare_6). On run 024's, when a place counted its own tile only, spare_compare_14 reached 0.754 in the tile column east of its own (Metal5 and Metal3 across it) and failed the rule (design review, case 34). runs/025-congestion.png outlines the groups over the map.
- Reach. A change takes the nearest free spare of each kind within 350 um (setting eco.spare_distance).

The compare groups cannot stand by each mask bit, because the mask register lies at u_bank_e1's pin edge: its 64 flops fill the 60 um in front of the macro (x from 2060 to 2121 um) over the whole height of the array.
They stand west of it, between the majority cells and the keep-out; in run 025 their places lie 45 to 249 um from their wanted centres (reports/spares.txt), against 10 to 210 um in run 024, where a place counted its own tile only.

Metal-only form of ECO B
^^^^^^^^^^^^^^^^^^^^^^^^

ECO B's patched cone is resynthesized by ABC onto the kinds of free spare gate, and each gate then takes the nearest free spare of its kind, in rounds: in each round the tenth of the gates nearest to a free spare take it and the rest are placed again between what stands. Gates left without a spare of their kind in reach are mapped again without that kind, up to three times, and new nets longer than 500 um or with loads beyond the fanout limit are buffered on free spare buf_2 cells.
Each bit of the compare takes a nor2 (``smoothed[n]`` and ``same_candidate``, which is the inverted ``pass_mask[n]``) and an xor2 or xnor2 with ``mask_q[n]``, and each flag's bits reduce through nand4 and nor4 or nor3 gates into its flag flop.
The flag flops are the compare groups' spare flops nearest to their bits, and ``exit_check``, ``early_exit_copy`` and ``early_exit_q`` take the nearest clk spare flops to their inputs, ``early_exit`` and ``early_exit_hold`` the pclk spares of the control bay.
Their clock leaves and chain places are those that the base gave the spares.

The plan expected the flag path within about 0.2 ns of zero at slow. It missed, on run 022's trial base (spares as in run 024, from a clean clone of c50de1c):

- Attempt 1, quarter flags as in release 1.2, gates assigned greedily: 234 spare gates (37 of them buf_2) and 9 spare flops, 503 nets rerouted in 20 minutes; setup at slow -3.649 ns on the flag flops. The worst path leaves the majority o21ai, whose output now carries 88 fF (1.09 ns), then crosses drive-1 spares in five groups (compare_13, 9, 0, 4 and pass_10), 0.5 to 1.4 ns each. The mask update path kept +1.195 ns, and mask_q[10]/Q broke its capacitance limit. The stage refused the database.
- Attempt 2, the compare split by pixel column into eight flag flops (a column's eight bits lie together along the mask register), spares taken in rounds and gates mapped again: 240 spare gates and 13 spare flops; the estimate before routing gave -2.004 ns at slow, whose worst path was a pclk register read (apb_addr[3] to u_regs.apb_rdata[4]) through spare nor3 and nand3 gates with 1.2 ns slews, and +1.498 ns on the mask update path. Its routing was stopped.

What limits it: the spares stand 50 to 300 um from the bits they serve, a drive-1 spare on that wire costs 0.5 to 1.4 ns where a placed drive-2 gate beside its loads costs about 0.4 ns, and every majority output gains a far load. The plan asked for three well-founded attempts before the fallback; a third (for instance one register stage between the compare and the flag in the patch, or compare groups with drive-2 gates in the base) was not made in the time. ECO B therefore stays an all-layer change (eco/layout.mk: ECO_METAL a, ECO_REPAIR b), and its configuration does not keep ``base_layers``.

Antennas
^^^^^^^^

A metal-only change can add no diode.
New nets are short (within the reach above, mostly within one compare group's neighbourhood), and the router's own layer changes keep most of them within the antenna rule.
Where the routed change still breaks it, the ECO stage takes the free spare diode nearest to the pin at fault off its tie net, connects it to the net, and routes both nets again, for up to three rounds (flow/eco_metal.tcl).
Every group holds two diodes, 100 in all.

ECO A: ties to background
~~~~~~~~~~~~~~~~~~~~~~~~~

In u_engine.u_assign each pixel's vote ``pixel_foreground[n]`` becomes ``pixel_less[n]``, so a pixel with equal foreground and background errors goes to background.
The revision's model assigns with ``<`` where the base uses ``<=``, and the rule of the Function section (ties to foreground) then holds for the base only.
``pixel_equal`` loses its only load, the OR gate of each pixel, and the patched RTL drops it.
No register is added or changed.

As a metal-only change, ECO A ties one input pin in each pixel's vote to a constant and changes nothing else.
Synthesis folded the OR into different gates from pixel to pixel (an or2 on most, an o21ai, nand3, nand4 or a21o on others), so the patch looks for the pin in each pixel's cone whose constant gives ``pixel_less``, a pin whose gate feeds nothing else on the way, and finds one for every pixel: the ``pixel_equal`` input of an or2 tied low, or the pin that carries the inverted term tied high.
The constants come from the spares' free tie cells, each shared by up to eight pins.
The equality comparators stay in place with their inputs connected, and a net that loses its last load is taken off its driver.

When ``f`` equals ``b`` the new mask stays all ones, as in the Function section.
The base sets it by an override (``same_candidate`` ORed into every bit ahead of the mask register), and the revision keeps the override and the model's rule.
Without it every pixel would tie, so under the new rule every vote would be 0 and the mask all zeros, while the base would still get all ones from its votes.

The change lies on the mask update path (winner error registers, compare, tie gate, 3x3 majority, mask register) and takes the OR level out of it.
Each ``pixel_less[n]`` then drives the nine majority inputs that ``pixel_foreground[n]`` drove, instead of one OR input, so its driver may need a larger size or a buffer.
This is where the estimate of 64 to 130 gates comes from.

The revision's testbench adds ``test=ties``: 40 blocks whose winners tie on a corner group, an edge group and sometimes an inner group of pixels in every pass, from shared window sources (CLIP 0xFF) and from pixels that match neither motion (CLIP 0x08).
Every one of these blocks gives another result when ties go to foreground.
A third phase holds 8 single-vector blocks, whose last pass has ``f`` equal to ``b``, and fails on an RTL without the override (all zeros).
Ties already present in the other cases change 56 of their 374 results; the patterns case is left out of that count, since under the new rule its generator picks other blocks.

ECO B: early exit
~~~~~~~~~~~~~~~~~

CTRL bit 2 (EARLY_EXIT, reset 0) stops a block after the first pass that leaves the mask register as it was, and the revision's interface note states the rule (Registers, Early exit).
A pass that leaves the mask unchanged is a fixed point, because the next pass would start from the same mask, so the bit changes only the passes-run field and the timing of a result.

The pass counter decides the next pass when the last sums reach the selector, two cycles before the mask loads, and the sequencer issues the next pass's first read a cycle later.
The flag is known only in the cycle after the load, when that read is already on its way, so with the bit set the pass counter holds the decision instead.

As in the base, the mask register loads the block's first mask at setup, in the preamble, after the one-sided check of the line mask, and the accumulator reads the mask of every pass from it.
When pass 1's new mask loads, the register therefore holds the block's own first mask, never the previous block's final mask, and the first block after rst_n does not depend on the register's contents (it has no reset).
Eight flag flops compare the mask that a pass loads (the smoothed votes ORed with ``same_candidate``, ``pass_mask``) with the mask as held in every cycle, one pixel column each, and their AND is the mask-unchanged flag (``mask_unchanged``).
The mask as held is ``mask_q``, except from setup until pass 1 loads when the first mask came from a one-sided line entry: the result unit registers that case and the entry's value at setup (``line_one_sided_q``, ``line_ones_q``), and ``first_held_q`` then puts all ones or all zeros in place of ``mask_q``.
The stand-in is taken on ``mask_q``'s side of the compare, which is early, so the late ``pass_mask`` side keeps its depth. It costs 64 gates and three registers, where loading the line mask as read into the register would rebuild the 64 load cones of the routed base (387 cells added by the patch stage, against the ECO's 400).
Only the load at the end of a pass (``assign_enable``) sets ``exit_check``, and only when that pass is not the last by the base's own term (``final_pass``, with PASSES 0 counted as 1).
In the cycle of such a load ``setup_valid`` is low, so ``pass_mask`` is what the register loads: a setup in that cycle would replace the pass's new mask in the base too. An assertion bound into the revision's bench checks it.
The load at setup never sets it, so nothing is decided before matching.
In the cycle after such a load ``exit_check`` raises ``finish`` when the flag is set or ``next_pass`` when it is clear.
Each later pass therefore starts three cycles later with the bit set, and a block that stops ends a cycle after its last mask load.
With the bit clear, ``exit_check`` stays low and the logic is that of the base.
Ending a pass already issued instead would mean flushing the sequencer's read tokens in the control bay, about 1 mm from the pass counter.

.. list-table::
   :header-rows: 1

   * - register
     - clock
     - reset
     - loads
   * - u_regs.early_exit (CTRL[2])
     - pclk
     - presetn, to 0
     - on a CTRL write
   * - u_regs.early_exit_hold
     - pclk, a spare's leaf by the register file
     - none, like cfg_hold
     - at a round's start, with cfg_hold
   * - u_config.early_exit_copy
     - clk, a spare's leaf on the pass bay tap
     - rst_n, to 0
     - on the synchronized request, with the ``*_copy`` registers
   * - u_result.early_exit_q
     - clk, a spare's leaf on the pass bay tap
     - rst_n, to 0
     - at a block's start, with the rest of the block's configuration
   * - u_result.line_one_sided_q, u_result.line_ones_q
     - clk, spares of the result bay
     - none, like the block's other setup registers
     - at setup: the line entry above is valid and one-sided, and its bit 0
   * - u_engine.u_assign.first_held_q
     - clk, a spare flop
     - rst_n, to 0
     - set at setup when ``line_one_sided_q`` is set, cleared when a pass loads the mask
   * - u_engine.u_assign.column_unchanged[7:0]
     - clk, the spares of the compare groups beside the mask register
     - rst_n, to 0
     - every cycle: ``pass_mask`` equals the mask as held, one pixel column each
   * - u_engine.u_pass.exit_check
     - clk, the leaf of a spare beside the pass counter, on the pass bay tap
     - rst_n, to 0
     - every cycle: a load at the end of a pass that was not the last, with the bit set

All sixteen are plain flops with a load enable where they need one, so each takes a spare scan flop of its clock, already on a clock leaf and in a chain (Spares), the one nearest to its inputs.
Each path into them has a whole clk cycle (the crossing from the holding flop is held to 7.407 ns like cfg_hold's, and the revision's sign-off configuration lists it as a qualified crossing), so distance costs only buffers.
None of the spares sits under the mask register's gated branch, which is built 0.3 ns late as useful skew (Clock trees).
At slow in run 012 the spares beside the mask register are clocked at 3.085 ns and the mask register at 3.390 ns, so the flag flops capture about 0.3 ns before the mask register.

Besides the new ports, the nets that change are ``next_pass`` and ``finish`` of u_engine.u_pass, bit 2 of the CTRL read data, and the CTRL write, which now also loads bit 2.
The first estimate was about 100 cells: 64 XNOR gates and about 21 reduction gates for the flag, the flops, and about ten gates for their enables and the pass counter's terms.

- The flag's input is the mask update path up to the majority outputs, then 64 XNOR gates and a reduction tree, an estimated 1.3 ns at slow for the whole 64-bit tree. Each majority output gains one gate load.
  Against the 2 ns that the base keeps on the mask update path, and with the flag flops capturing 0.3 ns early, the flag path keeps 2.0 - 1.3 - 0.3 = 0.4 ns at slow. On run 012 (mask update path +2.289 ns on sign-off's parasitics) it would keep about 0.7 ns.
  The margin was thin, and the first layout with one flag flop on ``mask_d == mask_q`` missed it (Layout of the revisions), so the compare is split into quarters, each a 16-bit tree two levels shorter, and takes ``pass_mask`` instead of ``mask_d``.
  For the metal-only attempts the patch splits it further, by pixel column into eight flag flops (``column_unchanged``), each an 8-bit tree whose bits lie together along the mask register; the patch keeps that form (Metal-only form of ECO B).
  ``mask_d`` also carries ``setup_valid``, whose buffered fan-out from the result bay reaches the mask register about 4 ns after the clock edge; resynthesized into the compare, it set the quarter flops' worst path (-1.3 ns before repair).
- ``exit_check`` and the new terms of ``next_pass`` and ``finish`` run from flops through two or three gates, off the mask path. ``finish`` already reaches the sequencer from the pass bay in the base.

The revision's testbench adds ``test=exit`` and ``test=exitcross``, and ``test=apb`` checks that CTRL bit 2 reads back as written.
``test=exit`` runs these phases with the bit set unless noted:

- the workload, then blocks that stop after one, two or all passes with PASSES 3 and 2, and the same kinds with the bit cleared again;
- PASSES 0 and 1, where every block runs one pass;
- blocks in an order that puts the mask left by one block in front of the next one's pass 1 compare, with the default mask 0x0707070707070707 (D): a block that starts from D after a block that ended on D, and a copy of a two-pass block right after it, whose pass 1 gives the final mask of the block before;
- rst_n alone in the cycle after a pass 1 load, while ``exit_check`` is high, and then a block offered from the first cycle after rst_n ends, whose pass 1 gives 0x0F0F0F0F0F0F0F0F (the final mask before the reset and the reset value of the default mask) and which must still run two passes;
- a flat block below a flat block with PASSES 3, where the block above ends on all ones and the block's pass 1 gives all ones again: it must run one pass, a figure that the bench gives itself rather than the model.

``test=exitcross`` sets the bit 16 cycles after a block starts, so that the next block must be the first with it, and then runs 40 blocks each while presetn is held, asserted at a random point of the handshake, which must all keep the bit.
It then clears and sets the bit again with the engine idle, releasing a block's last beat inside the copy's window (that block or the next may be the first changed) and 30 cycles after the write (that block must be the first), as the revision's interface note states (Configuration and counters across clocks).

Each part was seen to fail on a wrong RTL:

- the holding flop reset by presetn, or the clk copy read from CTRL directly (5 of the 40 presetn blocks lose the bit);
- pass 1's new mask compared with the previous block's final mask, through a register that only the end-of-pass loads write, reset to 0x0F0F0F0F0F0F0F0F (ordered blocks and the first block after rst_n run a pass too few or too many);
- pass 1's new mask compared with the first mask after the one-sided replacement (the flat block below an all-ones mask runs two passes);
- ``exit_check`` also set by the load at setup (the block after one that ended on D ends in its preamble, and the engine stalls);
- ``exit_check`` gated by PASSES instead of ``final_pass`` (with PASSES 0 a block gives a second, spurious result);
- the engine reading the bit from the copy instead of the block's own flop (the block in progress changes), and the copy lagging one round (the block released 30 cycles after the write keeps the old value).

Bench figures of the revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``test=workload`` (66 blocks, three passes, streams always valid, out_ready high) and, for the bit set, phase 1 of ``test=exit`` on the same blocks.

.. list-table::
   :header-rows: 1

   * - revision
     - cycles per block
     - worst latency
     - mean latency
   * - base, ECO A
     - 124
     - 131
     -
   * - ECO B, EARLY_EXIT 0
     - 124
     - 131
     - 130.9
   * - ECO B, EARLY_EXIT 1
     - 117.3
     - 137
     - 98.0

With the bit set, 56 of the 66 blocks stop after two passes and 10 run three, which take six cycles more.
The mean latency falls by 33 cycles, but throughput gains only 7 cycles a block, because the loader then binds: it writes the 76 beats of the next window only while the engine is not reading the window banks.

Layout of the revisions
~~~~~~~~~~~~~~~~~~~~~~~

Both revisions are laid out on the base's final database by ``make eco-a-layout`` and ``make eco-b-layout``.
The figures are release 2.2's, from run 028, a clean clone of 9c13391 on run 027's build folder (the base with its spare groups and the diodes at the SRAMs, built from a clean clone), in which ``make signoff`` signed off the base and then laid out and signed off both revisions (runs/028-release.rst).
ECO A is a metal-only change on the spares; ECO B is an all-layer change with the column-split compare, since its metal-only form missed (Metal-only form of ECO B).

.. list-table::
   :header-rows: 1

   * - figure
     - ECO A
     - ECO B
   * - form
     - metal-only: the configuration keeps ``base_layers``
     - all-layer, with the repair stage available (not needed in run 028)
   * - changed points
     - 64 (the data of the mask register)
     - 51: clock, data and reset pin of the 16 new registers, and the points of the next-pass, finish and APB read logic that they feed
   * - ECO stages: cells added / resized / moved / removed
     - 0 / 0 / 0 / 0; 64 pins tied to 24 spare tie outputs (14 tielo, 10 tiehi), 137 cells rewired
     - 344 / 2 / 0 / 18 (287 gates of the patch, the rest antenna diodes and buffers of the routing stage; resized: the spare flops of ``early_exit_copy`` and ``early_exit_q``; removed: 11 spare tie cells whose flops' resets now come from the design, and 7 base cells)
   * - spare cells used
     - 24 tie outputs
     - 16 spare flops: ``column_unchanged[0..7]`` on compare groups 1, 4, 0, 2, 7, 3, 11 and 14, ``exit_check`` on pass_10, ``first_held_q`` on odd_1, ``early_exit_copy`` on control_5, ``early_exit_q``, ``line_one_sided_q`` and ``line_ones_q`` on result_0, 5 and 4 (clk), ``early_exit`` and ``early_exit_hold`` on control_1 and control_5 (pclk); no spare gate
   * - nets routed again (ECO stage)
     - 39, 24 minutes
     - 603, 66 minutes
   * - mask update path at slow (final stage, corner-scaled extraction)
     - +2.506 ns (the base: +2.507 ns)
     - +1.991 ns
   * - flag path at slow (new registers, routing stage)
     -
     - +0.097 ns
   * - worst setup at slow / hold at fast (sign-off)
     - +0.059 / +0.012 ns
     - +0.060 / +0.012 ns
   * - sign-off's eco_cells (at most 400)
     - 24 (the spare tie cells that it connects)
     - 335
   * - sign-off
     - SIGNOFF PASS bbe_eco_a: 30 passed
     - SIGNOFF PASS bbe_eco_b: 31 passed

Release 2.0 (run 025, runs/025-release.rst) laid out the same forms on the base before the loader's mend, with ECO B's first-mask compare as it then was: ECO A tied 64 pins to 25 spare tie outputs, and ECO B put 13 registers on spare flops, added 202 cells (eco_cells 196) and kept the flag path at +0.265 ns.
Release 1.2 (run 021, runs/021-release.rst) laid both out as all-layer changes on the base without spare groups: ECO A added 64 buffers and removed 257 cells (eco_cells 64), and ECO B with quarter flags counted 239 eco_cells, kept setup +0.225 ns and the mask update path +1.946 ns.
The paragraphs below give how those layouts came about.

In release 1.2 ECO A took no spare: the patched netlist's new vote of each pixel, ``pixel_less``, already exists in the base as the comparator's output, so the patch re-drives each of the 64 ``pixel_foreground`` nets from it through a buffer, and the base's OR gates and the equality logic behind them lose their loads and are removed.
The spares of release 1.2 held no buffer.

ECO B's compare and reduction tree is new logic.
A first layout on spare gates (59 from the mask cluster) did not route: the cluster's 132 spare cells stand abutted in 67 by 129 um beside u_bank_e1, where the mask bits climb to Metal5, and the new wiring among their pins left most of the router's violations there (82 of 135 after the fourth pass), with one pass that ran over 28 minutes.
The ECO stage now takes no spare gate (setting eco.spare_gates) and places the new gates beside their loads with two free sites on each side (eco.padding).
Each changed net whose driver stayed in place keeps the base's guides and gains branches to its new pins, since the 64 mask bits, rerouted on new guides over up to six macros, had left 14,518 violations after the router's first pass.

That layout, with one flag flop on ``mask_d == mask_q``, routed clean in run 020 but missed setup at slow by 0.161 ns after two runs of the repair stage (runs/020-release.rst).
From ``mask_d`` to the flag flop the compare and 64-bit reduction took 2.43 ns in six gates (o21ai, a22oi, nand4, nor4, nand4, nor4, drive 1 and 2, transitions up to 0.5 ns) against the 1.3 ns budgeted above.
Two changes of the revision's RTL answer it (ECO B above):

- Each quarter of the mask has its own flag flop, so each tree is two levels shorter, and the AND of the four follows the flops. The pass counter reads the flag in the same cycle as before, so the revision's bench figures are unchanged.
- The compare takes ``pass_mask`` instead of ``mask_d``. Synthesis had folded the compare with the mask register's input multiplexer, so the quarter flops' worst path came through ``setup_valid``, whose buffered fan-out from the result bay arrives about 4 ns after the clock edge (-1.34 ns on placement estimates before repair; with ``pass_mask`` the worst path of the whole design read -0.02 ns there).

On the routed database the flag flops lose about 0.3 ns against the placement estimates, so the ECO stage's repair sees the paths from the winner registers to the spare flops tightened to 6.95 ns (setting eco.spare_flop_repair_delay), and only for the repair.
The routing stage left setup at +0.085 ns and one SRAM output over its capacitance limit (u_bank_e1 A_DOUT[18], 0.07 pF against 0.06, on a net that the ECO did not change but whose neighbours it rerouted), and the repair stage took both, to +0.225 ns and no electrical miss.
The patch also takes a buffered net where an input port's own net carries the same value, since two new cells of the CTRL write and read-back had been connected to apb_addr[3] and apb_wdata[2] ahead of their port buffers.

Cycle budget
------------

The engine length L runs from the start of a block to its result, and the loader holds a window's last beat until at most H = 8 cycles of the current block remain.
Latency is then at most H + L plus a cycle into the output buffer, and H + L must stay within 170 cycles.
Throughput is one block per L cycles plus the start and hand-over cycles when both input streams keep up, and must stay within 160.

.. list-table::
   :header-rows: 1

   * - figure
     - LANES = 16
     - LANES = 8
   * - engine length L, three passes
     - 122
     - 154
   * - cycles per block (bench, ``test=workload``)
     - 124
     - 156
   * - worst latency in cycles (bench, ``test=workload``)
     - 131
     - 163

L was measured in an engine simulation as 120 and 152 cycles; the registered pass mask of the accumulator then added a cycle to passes 2 and 3 each. The bench figures come from 66 blocks with both input streams always valid and out_ready high; the LANES = 8 figures from a build of the same bench with the parameter changed.
With LANES = 16 the margins are 36 cycles of throughput and 39 of latency; with LANES = 8 they fall to 4 and 7.
Matching (and with it the loader's stall) is 32 row-pair cycles longer with LANES = 8, while passes 2 and 3 read 16 errors a cycle at both values.

Size and outline
----------------

The first synthesis (Yosys, slow-corner Liberty, clock gates and SRAMs in, before scan replacement) gave these counts.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells (with the 8 macros)
     - flops
     - standard-cell area (um2)
   * - 16
     - 22,985
     - 6,852
     - 531,219
   * - 8
     - 21,978
     - 6,733
     - 513,823

Both are far from the 31,000 cells estimated in the statement of work, because the lanes are a small part of the design (flops are about 60% of its area).
LANES = 16 comes nearest, so it ships, with the larger throughput and latency margins.
The planned size is corrected to about 23,000 cells.
Nothing was padded, and no function was cut.

Scan replacement brings the standard-cell area to about 605,600 um2 (the floorplan stage's figure).
With the macros (637,731 um2 in all) the core at 46% utilization needs 2.70 mm2.
The 4:1 outline then gives a core about 3,311 um wide and 813 um (215 rows) tall, which holds the 208 rows (786.24 um) that the standing macros need, so no departure from the outline rule is required.
The die adds a 10 um margin on each side (3,331 x 833 um).

Floorplan
---------

The block is a strip with its eight SRAMs standing across it, each rotated so that its pin edge faces the bay whose logic it serves.
A pair of macros faces each line bay, so the window and error banks sit at the height of the lanes that read them.

.. list-table::
   :header-rows: 1

   * - bay (west to east)
     - between
     - units
     - pins
   * - control
     - west core edge and u_bank_w0
     - u_regs, u_config, u_desc, reset synchronizers, engine sequencer
     - me_* on the north edge, APB, clocks, resets and scan on the west edge
   * - even line
     - u_bank_w0 and u_bank_w1
     - u_engine.u_bay_even
     -
   * - pass
     - u_bank_e0 and u_bank_e1
     - u_loader, accumulator, candidate buffers, selector, assignment, pass counter
     - win_* on the north edge
   * - odd line
     - u_bank_w2 and u_bank_w3
     - u_engine.u_bay_odd
     -
   * - result
     - u_line_m and u_line_v
     - u_result
     - out_* on the south edge

The macros keep a 2.4 um halo on the pin edge, 6 um behind and 4 um at the ends, and rows are cut under them.
Each bay's width is shared out in proportion to the cell area of its units.
During global placement each bay is a fence for its units' cells; the fences are then removed, since legalizing inside them moved cells by hundreds of microns.

Signals route on Metal2 to Metal5.
The macros block Metal1 to Metal4, so every net that crosses a macro runs on Metal5 over it.
The long crossings are the default mask's round trip (control to result to pass, 128 nets), the descriptor head (control to result, 74) and the candidate vectors (result to pass, 60).

The supply grid has Metal1 rails, TopMetal1 straps 5 um wide every 50.4 um (the block's supply pins), and a Metal5 and TopMetal1 ring that joins the bays' rail islands.
The SRAMs take their supplies on Metal4 bars across their width, and 1 um Metal5 straps over every eighth bar pair join them to the TopMetal1 straps.
The core has no Metal5 straps, which leaves Metal5 to the crossings.
Only filler cells are placed, since the kit's decap cells break rule M1.b.

Diodes at the SRAMs
~~~~~~~~~~~~~~~~~~~

The SRAMs' abstracts carry no antenna data for the wires and gates inside the macro, so OpenROAD's check_antennas and sign-off's antenna check can pass a net whose metal, summed with the macro's own wire on the same input, breaks the kit's rule in the GDS. Release 2.1's GDS had three such address nets (u_bank_w3 A_ADDR[5], u_bank_w0 A_ADDR[4] and A_ADDR[0]), on Metal3.
Before global routing, the global-route stage places an sg13g2_antennanp in front of every SRAM input that a cell drives and beside every cell input that an SRAM output drives, and legalizes them (flow/diodes.tcl).
An input driven by a tie cell gets none: its tie cell stands in front of the pins it feeds, and its output diffusion protects the net as a diode does.
scripts/antenna_strict.py runs the kit's antenna deck on each revision's GDS, macros included, changed so that a driver or diode protects a gate only through the metal that joins it; a cumulative metal ratio of at most 220, against the limit of 200, may stand and is listed.
In release 2.2 (run 028, 1,042 diodes) the check passes on the GDS of all three revisions, with 40 results at ratios of 200 to 202 on four cells' gates standing, none inside an SRAM.

Clock trees
-----------

Both clocks enter on the west edge.
clk runs in one line of sg13g2_buf_16 buffers at the strip's mid-height to the pass bay, where it splits into a west branch (even line, control) and an east branch (odd line, result).
The trunk buffers stand only in bays, at most 300 um apart, so every macro is crossed on Metal5.
In each bay, distribution buffers at one depth drive the tap of the bay's free registers and SRAMs and the clock pin of each clock gate, at most eight roots each.
The tree builder grows the subtrees below the taps and gates, with leaf clusters of at most eight sinks, since Liberty's fanout limit of 8 holds on clock nets too.
The builder does not balance one subtree against another, so sg13g2_buf_4 stages are then added ahead of the early bays and branches until each branch's mean insertion delay at slow is within one stage (about 0.13 ns) of the latest branch's.
pclk runs from its pin into the control bay and has one subtree there.

Feeding the bays from the middle keeps the port registers of the control, pass and result bays within the 500 ps of the mean clock arrival that sign-off allows.
Within a tap the builder gives the SRAM clock pins a shallower subtree than their capture flops, so the SRAMs are clocked about 0.45 to 0.9 ns ahead of their capture flops at slow.
This is kept as useful skew: it adds to the read path, which binds (about 1.3 ns for setup and skew), and to the hold of the SRAM inputs (0.92 ns at slow), and it takes from the SRAM input setup, which has nanoseconds to spare.

The mask register's branch is balanced 0.3 ns past the others.
The winner registers sit in the deepest gated subtrees, whose leaves reach 0.33 ns past their branch mean, and the mask update path must keep 2 ns for the ECOs.
The mask register's own paths out have 1.4 ns to spare at slow.
ECO B's flag flops extend the mask update path, but they are spares on the pass bay's tap and capture 0.3 ns before the mask register, which its budget allows for (Designed in for the ECOs).

RTL freeze
----------

The RTL is frozen at commit e04ba4b, after the placed-path fixes that run 003 called for.
From here an RTL change needs a reason from a report, a review or a failing test, and is recorded with it.
CI runs line and branch coverage from the freeze on (99.7% of lines and 99.4% of branches at e04ba4b and at 7cf83f0).

One change has been made since, at 9eef236, for three failing tests of the bench's edges and malformed runs.
The window loader holds only the last beat of a good window, and drops a head older than the window while that beat waits (interface note, Window framing and pairing).

The outline is frozen with it:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 3,361.68 x 840.42 um (4:1)
   * - core
     - 3,341.28 x 820.26 um at (10.08, 10.08), 217 rows
   * - standard cells after scan replacement (frozen netlist)
     - 629,140 um2
   * - macros
     - 637,731 um2
   * - utilization at the start of placement
     - 46.22%

The die was sized from run 003's area (46.07% then), and the frozen netlist fills it to 46.22%.
