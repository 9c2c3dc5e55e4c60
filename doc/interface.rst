Feale-BBE interface
===================

This note specifies what is seen at the ports and registers of bbe (top module ``bbe_top``).
The algorithm behind the results is in the plan (Function section).
Bit fields are given as ``[msb:lsb]``; multi-byte values are unsigned unless marked signed.

Ports
-----

.. list-table::
   :header-rows: 1

   * - group
     - port
     - dir
     - width
     - clock
     - edge
   * - clocks
     - clk
     - in
     - 1
     - (135 MHz, 7.407 ns)
     - west
   * -
     - pclk
     - in
     - 1
     - (50 MHz, 20 ns)
     - west
   * - resets
     - rst_n
     - in
     - 1
     - asynchronous, active low, for the clk domain
     - west
   * -
     - presetn
     - in
     - 1
     - asynchronous, active low, for the pclk domain
     - west
   * - window stream
     - win_valid, win_last
     - in
     - 1, 1
     - clk
     - north
   * -
     - win_tag
     - in
     - 24
     - clk
     - north
   * -
     - win_data
     - in
     - 128
     - clk
     - north
   * -
     - win_ready
     - out
     - 1
     - clk
     - north
   * - estimator stream
     - me_valid
     - in
     - 1
     - clk
     - north
   * -
     - me_data
     - in
     - 90
     - clk
     - north
   * -
     - me_ready
     - out
     - 1
     - clk
     - north
   * - output stream
     - out_valid
     - out
     - 1
     - clk
     - south
   * -
     - out_data
     - out
     - 112
     - clk
     - south
   * -
     - out_ready
     - in
     - 1
     - clk
     - south
   * - APB
     - apb_sel, apb_enable, apb_write
     - in
     - 1 each
     - pclk
     - west
   * -
     - apb_addr
     - in
     - 8
     - pclk
     - west
   * -
     - apb_wdata
     - in
     - 32
     - pclk
     - west
   * -
     - apb_rdata
     - out
     - 32
     - pclk
     - west
   * -
     - apb_ready, apb_slverr
     - out
     - 1 each
     - pclk
     - west
   * - test
     - test_mode, scan_en
     - in
     - 1 each
     - static in each mode
     - west
   * -
     - scan_in
     - in
     - 9
     - chains 0 to 7 on clk, chain 8 on pclk
     - west
   * -
     - scan_out
     - out
     - 9
     - as scan_in
     - west

In functional operation test_mode and scan_en are low.
The three streams use the usual valid/ready rule: a transfer happens on a rising clk edge where both valid and ready are high.
A source may not withdraw or change a beat while its valid is high and ready is low.
win_ready and me_ready are driven from flip-flops.
out_valid and out_data are driven from flip-flops; out_ready is not registered and acts in the same cycle.
While out_valid is low, out_data holds the last result taken, or zero after rst_n.

Stream formats
--------------

Tag
~~~

A tag names one block: frame count ``[7:0]``, block row ``[15:8]``, block column ``[23:16]``.
Block columns 0 to 239 exist; a column from 240 to 255 is processed, but its result is never taken as a block above.
win_tag carries the tag of the window on every beat.

Window beats
~~~~~~~~~~~~

A window is 76 beats of 16 pixels (8-bit luma, pixel ``i`` of a beat in ``win_data[8i+7:8i]``).
Window coordinates are relative to the block's top-left pixel: x from -16 to +31 and y from -8 to +15.

.. list-table::
   :header-rows: 1

   * - beat
     - content
   * - 0 to 71
     - window line ``y = k/3 - 8`` (integer division), pixels ``x = 16*(k mod 3) - 16 + i`` for ``i`` from 0 to 15
   * - 72 to 75
     - current block rows ``r = 2*(k-72)`` and ``r+1``: ``win_data[8c+7:8c]`` is pixel ``(c, r)`` and ``win_data[64+8c+7:64+8c]`` is pixel ``(c, r+1)``, for ``c`` from 0 to 7

win_last is high on beat 75 and low on every other beat of a good window.

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - me_data bits
     - field
   * - ``[23:0]``
     - tag (frame, row, column as above)
   * - ``[34:24]``, ``[45:35]``, ``[56:46]``, ``[67:57]``, ``[78:68]``, ``[89:79]``
     - vectors 0 to 5; vector ``n`` is ``me_data[24+11n+10:24+11n]``

A vector is 11 bits: dx in ``[5:0]`` and dy in ``[10:6]``, each two's complement, in pixels and lines.
Vector 0 is the block's own vector and vectors 1 to 5 are its neighbors' vectors.

Result
~~~~~~

.. list-table::
   :header-rows: 1

   * - out_data bits
     - field
   * - ``[63:0]``
     - final mask, bit ``8r+c`` for pixel ``(c, r)``, 1 for foreground
   * - ``[74:64]``
     - foreground vector (after clamping)
   * - ``[85:75]``
     - background vector (after clamping)
   * - ``[93:86]``
     - block row
   * - ``[101:94]``
     - block column
   * - ``[103:102]``
     - passes run (1 to 3)
   * - ``[106:104]``
     - candidate index of the foreground vector
   * - ``[109:107]``
     - candidate index of the background vector
   * - ``[110]``
     - the entry above was valid, so candidates 6 and 7 came from the vector line
   * - ``[111]``
     - the first pass started from the default mask

Results leave in the order in which their blocks started, which is the order of the accepted descriptors that were not dropped.

Window framing and pairing
--------------------------

The loader frames windows as follows.

- A window ends at a beat with win_last high.
- A beat whose win_tag differs from the tag of the window in progress starts a new window, and the window in progress is discarded.
- The first beat after rst_n starts a new window.
- A window is good only if it has exactly 76 beats, all with one tag, and win_last on the last.
  Every other window is discarded when it ends, and counts in WIN_DROPS within 50 cycles of the transfer that ends it.
  A window that passes 76 beats without win_last is written no further and is discarded at its win_last or at a tag change.

A good window is paired with the descriptor at the head of the queue.
Tags are compared as follows, with frame counts compared modulo 256.

.. list-table::
   :header-rows: 1

   * - case
     - action
   * - tags equal
     - the block starts when the engine is free
   * - same frame, window's (row, column) lower
     - the window is older and is discarded (WIN_DROPS)
   * - same frame, descriptor's (row, column) lower
     - the descriptor is older and is dropped (DESC_DROPS); the window is compared with the next descriptor
   * - window frame = descriptor frame + 1
     - the descriptor is dropped; the window is compared with the next descriptor
   * - descriptor frame = window frame + 1
     - the window is discarded
   * - frames differ by more than one
     - both are dropped, and each counts

The last beat of a good window is held (win_ready low) until the descriptor at the queue head has an equal tag and the engine is idle or has at most 8 cycles of its current block left (an engine whose result waits for the output buffer has none left).
A window that is discarded by the age rule has its last beat accepted at the decision.
Windows are decided in order, so a window behind a paired window is decided once that block starts.
A window waits for its descriptor as long as the queue is empty.
Descriptors wait in the queue, which holds at least two entries.

Latency is counted in clk edges, from the edge that transfers the last window beat to the edge after which out_valid is high with that block's result.
It is at most 170 cycles with three passes, the output stream ready from that transfer to the result and the descriptor already queued.
With both input streams always valid and out_ready always high the block sustains one block per 160 cycles or fewer.

Registers
---------

The register file is on pclk. Addresses are byte addresses; ``apb_addr[1:0]`` is ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - function
   * - 0x00
     - CTRL
     - ``[1:0]`` PASSES
     - RW
     - 3
     - passes for each block; 0 runs one pass
   * -
     -
     - ``[2]``
     - reserved
     - 0
     - reads 0, writes are ignored (reserved for the early exit)
   * -
     -
     - ``[3]`` CLEAR
     - W
     - 0
     - writing 1 clears the three counters; reads 0
   * -
     -
     - ``[31:4]``
     - reserved
     - 0
     - reads 0
   * - 0x04
     - THRESH
     - ``[7:0]`` CLIP
     - RW
     - 255
     - error clip level
   * -
     -
     - ``[31:8]``
     - reserved
     - 0
     - reads 0
   * - 0x08
     - DEFMASK_LO
     - ``[31:0]``
     - RW
     - 0x0F0F0F0F
     - default mask bits 31 to 0
   * - 0x0C
     - DEFMASK_HI
     - ``[31:0]``
     - RW
     - 0x0F0F0F0F
     - default mask bits 63 to 32; a write commits both halves
   * - 0x10
     - BLOCKS
     - ``[31:0]``
     - RO
     - 0
     - results passed to the output buffer
   * - 0x14
     - WIN_DROPS
     - ``[31:0]``
     - RO
     - 0
     - windows discarded (malformed, older, or frame gap)
   * - 0x18
     - DESC_DROPS
     - ``[31:0]``
     - RO
     - 0
     - descriptors dropped (older, or frame gap)

Addresses 0x1C to 0xFF are unmapped.

APB access
~~~~~~~~~~

- Transfers follow APB with a setup phase (apb_sel high, apb_enable low) and an access phase (apb_enable high).
  apb_ready, apb_rdata and apb_slverr are driven from flip-flops, so the slave decodes in the setup phase and has no wait state.
- While presetn is asserted and for its synchronizer's two pclk cycles after, apb_ready is low and no transfer completes.
  A transfer that starts then waits, and completes by the fifth pclk edge after the release.
- apb_rdata and apb_slverr are zero except in the cycle in which apb_ready is high, and apb_rdata is zero in that cycle for a write.
- An access to an unmapped address completes with apb_slverr high; a read returns 0 and a write changes nothing.
- A write to BLOCKS, WIN_DROPS or DESC_DROPS is ignored without error.
- A write to DEFMASK_LO goes to a staging register, which presetn sets to 0x0F0F0F0F. A write to DEFMASK_HI commits the staged low half and the written high half together.
  Reads of DEFMASK_LO and DEFMASK_HI return the committed mask.
  A write to DEFMASK_LO alone changes nothing that the engine uses.
- If the committed default mask is all ones or all zeros, the engine uses the reset value 0x0F0F0F0F0F0F0F0F in its place (the effective default mask). Reads still return what was written.

Configuration and counters across clocks
----------------------------------------

PASSES, CLIP, the committed default mask and the clear request reach the clk domain by a four-phase handshake that runs continuously.
Each round copies a pclk holding register, loaded at the start of the round and not reset by presetn, into the clk domain.
The engine takes the most recent complete copy when a block starts and keeps it for the whole block.
A register write therefore reaches blocks that start about two rounds later (under 1 us), and never a block in progress.
Either clock may stop, pclk between APB transfers. The other domain goes on with its last copy until rounds resume.

The counters count in the clk domain.
Each round returns a copy of them, and reads return the most recent copy, taken less than 0.5 us earlier while both clocks run.
A clear request clears the counters when its round arrives in the clk domain; an event in the same clk cycle counts after the clear, so the counter reads 1.
Counters wrap at 2^32.

Resets
------

Both resets are asserted asynchronously and released through a two-flop synchronizer in their own domain.
With test_mode high the synchronizers are bypassed and the ports act directly.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
   * - rst_n alone
     - Resets all clk logic: the window in progress is discarded, the descriptor queue is emptied, the block in progress is abandoned, results in the output buffer are lost, the column-valid flags are cleared and the counters are cleared.
       win_ready, me_ready and out_valid are low while rst_n is asserted and until the first configuration copy after its release.
       The pclk registers keep their values, and the next round brings them to the clk domain.
       The window and mask line memories keep their contents, which the cleared flags hide.
       The handshake's acknowledge flop and its request synchronizer are not reset by rst_n. They follow the pclk request within three clk cycles, so a reset never produces an acknowledge that the pclk side did not ask for.
   * - presetn alone
     - Resets the pclk registers to their reset values and the counter copies to 0, and stops the slave as above.
       The clk domain keeps running with its last copy until a round with the reset values arrives.
       The holding register is not reset, so a round in progress completes with stable data.
       After release the pclk side waits three pclk cycles, and then for the acknowledge to be low, before it starts a round.

Neither reset can hang the handshake: each side restarts from its reset state and the other side completes or restarts its round.

After rst_n the external streams are not reset.
The rest of a window whose beats were cut by the reset forms a short window and is discarded, and its descriptor is then dropped by the age rule.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - loader and engine on the window banks
     - The engine reads the window banks only in the preamble and matching phases of a block. The loader never writes then and holds win_ready low instead.
   * - window tag and descriptor tag disagree
     - The older is dropped as in the table of Window framing and pairing; a window in progress with a changing tag is discarded.
   * - APB write and counter update
     - Counters are read-only. A clear and an event in the same clk cycle give 1.
   * - APB write and configuration copy
     - A write completes in the pclk domain at once. The copy that follows carries all fields of that write, or none, because the holding register loads only between rounds and the default mask commits as a whole.
   * - reset of one domain during a round
     - See Resets. The other domain completes or restarts the round.
   * - back-pressure while the next block finishes
     - The output buffer holds two results. A finished block whose result finds both entries full waits in the engine, which starts no new block, and its vector and mask line writes wait with it. No result is lost or repeated.
   * - result write-back and the next block's line read
     - A block writes the vector and mask lines when its result enters the output buffer. The next block reads them after it starts, so a block directly below sees the new entry.

Scan
----

There are 8 chains on clk (scan_in[7:0] to scan_out[7:0]) and 1 on pclk (scan_in[8] to scan_out[8]).
scan_en high shifts. Clock gates are held open while scan_en is high.
test_mode high bypasses the reset synchronizers, so the reset ports act directly in test.
The chains are stitched after placement, so the RTL drives scan_out low.
