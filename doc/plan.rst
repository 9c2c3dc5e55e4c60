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
- ECO B (early exit) compares each mask flop's D and Q, registers a mask-unchanged flag beside the mask register, and ends the pass loop a cycle later when CTRL bit 2 is set.
  The bit crosses to clk from a holding flop taken from the pclk spares, loaded with the configuration holding register and not reset by presetn, never straight from the APB register.
  In the base the bit is reserved and reads 0.
- Spares: about 200 gates and eight clk scan flops beside the mask register and the pass counter, and four pclk scan flops and a few gates by the register file, placed after global placement with inputs tied.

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
A register added by an ECO to extend the mask update (ECO B's flag) takes its clock from a leaf of this branch, or loses the 0.3 ns.

RTL freeze
----------

The RTL is frozen at commit e04ba4b, after the placed-path fixes that run 003 called for.
From here an RTL change needs a reason from a report, a review or a failing test, and is recorded with it.
CI runs line and branch coverage from the freeze on (99.7% of lines and 99.4% of branches at e04ba4b).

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
