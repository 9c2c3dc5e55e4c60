Run 004: clock tree, routing and the first GDS
==============================================

This run takes the flow past placement: spare cells, split tie nets, the clock trees, hold and setup repair at both corners, global and detailed routing, fill, extraction and the GDS (``make gds``), followed by the first full sign-off run.
Three faults had to be fixed on the way to the GDS, and each changed the flow.
A fourth was small: after an RTL change the macro stage placed the last macro 0.22 um beyond the core, because each macro edge snaps east by up to a site. The stage now holds one site per macro back from the bays, and the outline is fixed in the settings at 3361.68 x 840.42 um, so that later RTL changes no longer move it.

Tie nets
--------

The first global route warned about two nets that span the whole strip::

    [WARNING GRT-0281] Net _00004_ has a large fanout of 6471 terminals.
    [WARNING GRT-0281] Net scan_out[0] has a large fanout of 1121 terminals.

Synthesis gives each constant a single tie cell, so the reset pins of all flops without a reset share one tiehi net, and the unused inputs share one tielo net (it keeps the name of a scan output that the RTL ties low).
Repair leaves tie nets alone, so both would have broken the fanout limit of 8 and filled the router with two nets that reach every bay.
``repair_tie_fanout`` gives every load its own tie cell, which is 7,590 cells and about 55,000 um2.
The new ``ties`` stage (flow/ties.py) splits each net instead into groups of at most 8 loads within a 40 um bin, each with a tie cell at the group's centre: 1,339 tie cells and about 9,700 um2.

Fences at legalization
----------------------

After a small RTL change the resize stage stopped in legalization::

    [ERROR DPL-0017] cannot place instance u_engine.u_assign.background_error_q\[110\]$_DFF_P_.

The cell lay inside its own bay, where cells cover 55% of the area.
With a larger search window the legalizer went through, but it moved cells 86 um on average and stretched the wire length by 75%.
The run before had passed the same step with a maximum move of 642 um, and legalization after the clock tree stretched the wire length by another 10%.
Detailed placement with exclusive regions is the cause: without them the same placement legalized with an average move of 3.9 um and 2% more wire length.
The fences still guide global placement (run 002), and ``release_fences`` now removes them before the first detailed placement.
Cells then move at most about 100 um, so every unit stays in its bay, and the clock and repair buffers no longer need to join a fence.

Crossing the macros
-------------------

Global routing did not converge.
FastRoute ran 50 of its 100 rounds in 20 minutes, restarted after dropping the clock rules, and a short run with three rounds showed where the overflow lay::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal3          466438        244705           52.46%             9 /  2 / 19605
    Metal5          587069        163450           27.84%             8 /  2 / 11774
    Total          1754911        641963           36.58%            21 / 21 / 38298

Nearly all of it was horizontal, over the macros, where Metal5 is the only signal layer.
Counting the nets whose pins lie on both sides of each macro gives the demand:

==========  =============  ====================
macro       nets crossing  Metal5 tracks
==========  =============  ====================
u_bank_w0   653            1,867
u_bank_w1   767            1,867
u_bank_e0   905            1,867
u_bank_e1   854            1,867
u_bank_w2   823            1,867
u_bank_w3   535            1,867
u_line_m    701            1,867
==========  =============  ====================

About 260 of these nets cross every macro, because some buses run the length of the strip: the default mask goes from the register file to the result stage and back to the engine (128 nets), the descriptor head goes from the queue to the result stage (74), and the candidate vectors go from the result stage to the sequencer (60).
Three changes brought the overflow down:

- The Metal5 straps over the macros are 1.0 um wide on every eighth pair of supply bars, instead of 2.81 um on every fourth. They cover 25 um of each macro's 784 um instead of 107 um.
- The fences no longer spread the clock and repair buffers (above), which cut the global-route wire length from 5.6 m to 4.6 m.
- Global routing uses CUGR, whose layer assignment puts the crossings on Metal5. FastRoute still left 17,583 gcells over capacity after five rounds on the same placement.

CUGR then ended with 4 units of wire overflow on 298 nets, and detailed routing started from there.
The global-route adjustments are 0.3 on Metal2, 0.2 on Metal3 and none above, since the crossings need every Metal5 track.

Clock tree
----------

This run uses a plain ``clock_tree_synthesis`` with clusters of at most 8 sinks, a 50 um cluster diameter and buffers every 100 um, not the planned trunk.
The tree builder starts its H-tree from the centre of the sinks, which lies in the pass bay, and after routing the stream port registers lie well inside the 500 ps that sign-off allows (``scripts/clock_skew.py`` on sign-off's parasitics):

==============================  ===============  ===============
port registers                  slow             fast
==============================  ===============  ===============
clk insertion (474 registers)   2.52 to 2.83 ns  1.11 to 1.32 ns
clk worst from register mean    +293 ps          +199 ps
pclk insertion (141 registers)  0.95 to 0.97 ns  0.41 to 0.43 ns
pclk worst from register mean   -22 ps           -10 ps
SRAM clock pins from mean       +9 to +131 ps    -18 to +36 ps
==============================  ===============  ===============

The latest port register is an output buffer flop in the result bay (``u_result.u_output.head_q[88]``).
Hold repair at both corners inserted 914 delay cells, most on the SRAM data and address inputs, where the slow corner asks the most (review finding 11).

Result
------

The database routed with no violation from the router's checker, and the GDS streamed with its vias.
The flow's own timing after extraction (``reports/final_summary.txt``) and the first full sign-off run on it:

=============================  ==============  ==============
figure                         flow            sign-off
=============================  ==============  ==============
worst setup slack, slow (ns)   -2.331          -2.943
total negative slack (ns)      -222.4          -660.7
worst hold slack, fast (ns)    -0.037          -0.027
worst hold slack, slow (ns)    +0.150
SRAM input hold, slow (ns)     +0.189
SRAM input hold, fast (ns)     +0.146
mask update slack, slow (ns)   +0.947
router violations              0               0 (routing passes)
antenna violations             263 nets        263 nets
cells (no fill)                31,707
cell area (um2)                806,650
=============================  ==============  ==============

Sign-off passed drc (the kit's main and extra rules, 43 minutes), lvs, routing, grid, placement, macros, the timing setup checks (sdc, constrained, exceptions, corners) and the goals.
It failed gatesim, equiv, rtl, structure, crossings, antenna, power, ir, parasitics, slack, clocks and electrical, and each stands in the pending list with its figure.
Four faults lie behind them, and run 005 fixes them in the flow:

- Setup missed by 2.3 ns on the Metal5 crossings (``u_engine.u_sequencer.word_select`` into the accumulator, 1,024 um, 0.213 pF on the flop's output). The estimates used the technology LEF's 0.09 fF/um, half of the extracted figure, so no stage buffered these nets. The same nets broke the slew limit (1,916 pins at slow) and the capacitance limit (674 pins, ``u_desc.head_q`` at 800 fF).
- The global route's antenna check passed, but the detailed routes broke the rule on 263 nets.
- New tie nets took the names of their tie cells. OpenROAD keeps the two apart, but Verilog does not, so Yosys and Icarus refused the final netlist and every check that reads it stopped (equivalence, structure, crossings, gate-level simulation, power, scan and four-state simulation), and sign-off found 1,400 nets without parasitics.
- One root buffer of a gated subtree drove 16 branches against the fanout limit of 8, and 5 clock pins of the W3 capture flops saw 227 ps of slew at typical against 150.

Not run
-------

The custom trunk of the architecture was not built.
