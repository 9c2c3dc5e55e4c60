Feale-BBE integration notes
===========================

bbe is delivered as one hard block, top module ``bbe_top``, 3,361.68 x 840.42 um, with its eight SRAMs inside.
It has one supply pair (VDD, VSS) on TopMetal1 straps, signal pins on the north, south and west edges and none on the east edge.
The chip carries one instance in the strip between the motion estimator and the occlusion interpolator, placed unrotated (R0), so that the window and estimator streams enter from the north, results leave to the south, and APB, clocks, resets and scan come from the west.
Ports, fields and registers are specified in the interface note, and the floorplan and clocking inside the block in the plan.

Figures below name their source.
Most come from run 019, the base of release 1.2 built from a clean clone, and its sign-off run; runs 020 and 021 rebuilt that base from clean clones with the same databases, bit for bit. Releases 2.0, 2.1 and 2.2 (runs 025, 026 and 027 with 028, README) rebuilt the base with spare groups, 2.1 and 2.2 with the mended loader, and 2.2 with diodes at the SRAMs' pins, so their placement, clock arrivals and views differ from run 019's; the Revisions section comes from run 028, its spares from run 026 (run 027's spares stage wrote the same placement report), and the other figures were not measured again on them.

Outline, layers and keep-outs
-----------------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - outline (die)
     - 3,361.68 x 840.42 um, origin at the lower left corner
   * - core
     - 3,341.28 x 820.26 um at (10.08, 10.08), 217 rows of CoreSite
   * - orientation
     - R0, the orientation for which the pin sides were planned
   * - macro class in the abstract
     - BLOCK
   * - layers used inside
     - Metal2 to Metal5 for signals, and Metal1, Metal4 (SRAM bars), Metal5 and TopMetal1 for supply
   * - layer left to the chip
     - TopMetal2

The abstract obstructs Metal1 to TopMetal1 over the whole outline, so the chip routes across the block on TopMetal2 only and places no cells inside it.
The block's supply ring (Metal5 and TopMetal1, 3 um wide) lies in the 10 um margin between the outline and the core.
The east edge has no pins.

Antennas
~~~~~~~~

The abstract carries no antenna data, so a chip net that crosses the block's edge can break the antenna rule in the GDS while the chip router's own check passes.
We recommend a diode (sg13g2_antennanp) beside each block input pin and beside each chip gate that a block output drives, placed before the chip's global routing.

Pins
----

Pin order and sides are set by flow/pin_order.txt, which lists the ports west to east on the north and south edges and south to north on the west edge.
Each pin is 0.2 um wide and reaches 1 um into the outline.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, in order
     - layer
     - span along the edge (um, run 019)
     - pitch
   * - north, over the control bay
     - me_valid, me_ready, me_data[0] to me_data[89]
     - Metal2
     - 160.80 to 248.16
     - 0.96 um
   * - north, over the pass bay
     - win_valid, win_last, win_ready, win_tag[0] to win_tag[23], win_data[0] to win_data[127]
     - Metal2
     - 1,506.24 to 1,654.08
     - 0.96 um
   * - south, under the result bay
     - out_valid, out_ready, out_data[0] to out_data[111]
     - Metal2
     - 3,004.80 to 3,113.28
     - 0.96 um
   * - west
     - apb_rdata[0] to apb_rdata[31], apb_ready, apb_slverr
     - Metal3
     - 18.06 to 283.50
     - 7.98 to 8.40 um
   * - west
     - apb_sel, apb_enable, apb_write, apb_addr[0] to apb_addr[7]
     - Metal3
     - 291.48 to 372.12
     - 7.98 to 8.40 um
   * - west
     - presetn, pclk
     - Metal3
     - 380.10, 388.08
     -
   * - west
     - clk, rst_n
     - Metal3
     - 396.06, 404.04
     -
   * - west
     - apb_wdata[0] to apb_wdata[31]
     - Metal3
     - 412.02 to 661.50
     - 7.98 to 8.40 um
   * - west
     - test_mode, scan_en, scan_in[0] to scan_in[8], scan_out[0] to scan_out[8]
     - Metal3
     - 669.48 to 822.36
     - 7.98 to 8.40 um

The spans are pin centers in block coordinates, x on the north and south edges and y on the west edge.

Supply
------

VDD and VSS are the block's supply pins, and the SRAMs' supplies are joined to them inside.
Each is a set of vertical TopMetal1 straps over the full height of the outline: 66 straps 5 um wide at a 50.4 um pitch, with the VDD and VSS straps 25.2 um apart, and one 3 um strap of the ring near each of the west and east edges.
The chip joins them from TopMetal2 by straps that cross the block and drop a via onto every TopMetal1 strap that they cross.
The block has no TopMetal2 of its own.

The block was held to a static drop of 3% of the 1.2 V supply on each rail, measured from its TopMetal1 pins to the cells.
This is the block's share of the chip's budget, since the chip's own drop down to those pins adds to it.
In run 019 sign-off read 0.09% (1.13 mV) on VDD and 0.04% on VSS, with each net fed evenly over all its TopMetal1 pin shapes, at 68.1 mW in the workload run (about 57 mA a rail).
With the chip's TopMetal2 straps as the only feed points the block's share will be larger than this figure.

.. list-table::
   :header-rows: 1

   * - figure
     - run 019 (sign-off)
   * - power in the workload run
     - 68.1 mW
   * - static IR drop, worse rail
     - 0.09% (VDD)

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - setup / hold uncertainty
     - domain
   * - clk
     - clk
     - 7.407 ns (135 MHz)
     - 0.22 / 0.05 ns
     - everything but the APB slave
   * - pclk
     - pclk
     - 20 ns (50 MHz)
     - 0.6 / 0.05 ns
     - APB slave and register file
   * - shift, both pins
     - clk, pclk
     - 50 ns (20 MHz)
     - 1.5 / 0.05 ns
     - scan shift

clk and pclk are asynchronous to each other, and every path between them inside the block is a handshake crossing (interface note, Configuration and counters across clocks).
The chip needs no timing relation between the two.

Insertion delay
~~~~~~~~~~~~~~~

Each clock is buffered inside the block from its pin to every register and SRAM.
clk runs in one trunk from the west pin to the pass bay, where it splits east and west, so its insertion delay is large.
The chip's tree must drive the block's clk pin early by this delay, so that the block's registers are clocked with the chip's own.
The port budgets below count from the mean arrival at the block's registers, which is the figure to balance against.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - registers, least to most
     - SRAM clock pins
     - mean at the registers
   * - clk, slow
     - 2.895 to 3.644 ns
     - 2.359 to 2.723 ns
     - 3.151 ns
   * - clk, typical
     - 1.852 to 2.305 ns
     - 1.514 to 1.737 ns
     - 2.015 ns
   * - clk, fast
     - 1.286 to 1.576 ns
     - 1.052 to 1.202 ns
     - 1.394 ns
   * - pclk, slow
     - 0.995 to 1.054 ns
     -
     - 1.024 ns
   * - pclk, typical
     - 0.634 to 0.673 ns
     -
     - 0.656 ns
   * - pclk, fast
     - 0.429 to 0.469 ns
     -
     - 0.451 ns

The figures are run 019's, from the final stage's report of clock latency at every register and SRAM clock pin (reports/clock_latency.tsv, midway between early and late) on the corner-scaled extraction.
At slow and fast the register means equal those that scripts/clock_skew.py reads on sign-off's own extraction.
Both count an sg13g2_buf_4 driving the clock pin, as the constraints assume, and the 5% derates.
The SRAMs are clocked 0.4 to 0.8 ns ahead of the register mean at slow on purpose (plan, Clock trees).
The registers on port paths lie within 500 ps of the mean at every corner, as sign-off requires (at most -0.142 ns at slow and +0.074 ns at fast for clk, +0.029 and +0.018 ns for pclk, by scripts/clock_skew.py on sign-off's extraction).

The timing models carry the insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on clk and pclk, without the pin driver and without derates.
In run 019 they read 2.295 to 3.581 ns for clk at slow, 1.476 to 2.267 ns at typical and 1.030 to 1.554 ns at fast.

Port budgets
------------

The block was closed to these external delays, each counted from the mean clock arrival at the block's registers.
An input budget is the time that the chip takes after the clock edge before the data reaches the pin, and an output budget is the time that the chip needs after the pin before its own capture edge.
Every least external delay is 0 ns. An input may change at the clock edge but not before it, and an output is only guaranteed not to change before the edge, so the hold time of the chip's capture registers must be met on the chip's side.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input, most
     - output, most
   * - win_valid, win_last, win_tag, win_data (in), win_ready (out)
     - clk
     - 3.7 ns
     - 3.7 ns
   * - me_valid, me_data (in), me_ready (out)
     - clk
     - 3.0 ns
     - 3.0 ns
   * - out_ready (in), out_valid, out_data (out)
     - clk
     - 3.3 ns
     - 3.3 ns
   * - apb_sel, apb_enable, apb_write, apb_addr, apb_wdata (in), apb_rdata, apb_ready, apb_slverr (out)
     - pclk
     - 10 ns
     - 10 ns
   * - scan_in[7:0], scan_out[7:0] (static in functional mode)
     - clk
     - 3.0 ns
     - 3.0 ns
   * - scan_in[8], scan_out[8] (static in functional mode)
     - pclk
     - 3.0 ns
     - 3.0 ns
   * - every data port in scan shift
     - clk or pclk as in functional mode
     - 10 ns
     - 10 ns

- Every input was timed with an sg13g2_buf_4 driving it, and every output with a 30 fF load. The models' output tables reach 1.2 pF, but their input checks are scalar, taken at the slew of that driver, so a weaker chip driver or a long wire to an input pin is not covered by them.
- out_ready is not registered inside the block. It drives the load enable of the output buffer in the same cycle.
- rst_n and presetn are not timed against a clock. Their assertion is bounded to 7.407 ns from the pin to every register, and they have no hold check (see Resets).
- test_mode and scan_en are held constant in each mode (low in functional mode, high in shift).

Resets
------

Both resets are active low and asserted asynchronously, and each is released through a two-flop synchronizer in its own domain.
The chip may assert and release either one at any time, with no timing relation to either clock, but a release takes effect only two cycles of its own clock later, so the clock must run.
With test_mode high the synchronizers are bypassed and the reset pins act directly on the registers, so the tester drives them as timed inputs then.

.. list-table::
   :header-rows: 1

   * - reset
     - while asserted
     - after release
   * - rst_n (clk)
     - All clk logic is reset. win_ready, me_ready and out_valid are low, the window in progress, the descriptor queue and the results in the output buffer are lost, and the counters are cleared.
     - win_ready, me_ready and out_valid stay low until the first configuration copy arrives from the pclk side. This needs pclk running and presetn released.
   * - presetn (pclk)
     - The registers return to their reset values, and apb_ready is low, so an APB transfer waits.
     - apb_ready stays low for two more pclk cycles. The clk side keeps its last configuration copy until a round with the new values arrives.

At power-up we expect this sequence:

- Start clk and pclk, and hold rst_n and presetn low. The SRAM contents are arbitrary at power-up, and rst_n clears the column-valid flags that hide them.
- Release both resets, in either order.
- Write the configuration over APB. A write reaches the blocks that start about two handshake rounds later (under 1 us), and never a block in progress, so it should be written before the first window and descriptor are sent.
- Send windows and descriptors. Their streams become ready once the first copy has arrived.

Either domain can later be reset alone while the other runs.
A reset of clk logic alone does not reset the streams outside the block. The rest of a window cut by rst_n is discarded inside the block, so the sources need not be reset with it.

Timing views
------------

One timing model is written for each corner, each in a session of its own, because with several corners loaded a fast view can take the slow corner's clock-to-output and hide hold misses at the chip level.
In run 021's base views the clock-to-output arc of out_valid (rise, over the load table) is 1.59 to 2.13 ns in the fast model, 2.29 to 3.13 ns in the typical one and 3.57 to 4.90 ns in the slow one, so each model carries its own corner's delays.

.. list-table::
   :header-rows: 1

   * - view corner
     - library and cell
     - standard cells
     - SRAMs
     - SPEF capacitance scale
   * - slow
     - bbe_slow, bbe_top
     - slow_1p08V_125C
     - slow_1p08V_125C
     - 1.12
   * - typical
     - bbe_typical, bbe_top
     - typ_1p20V_25C
     - typ_1p20V_25C
     - 1.0
   * - fast
     - bbe_fast, bbe_top
     - fast_1p32V_m40C
     - fast_1p32V_m55C
     - 0.88

The kit has no SRAM view at -40 C, so the fast corner uses the SRAMs' -55 C view, as sign-off does.
Sign-off times the block at all three corners.
Each SPEF copy is the nominal extraction with sign-off's capacitance scale for its corner written into the C_UNIT line (``*C_UNIT 1.12 PF`` at slow), which OpenSTA reads as a scale on every capacitance.
A reader that accepts only 1, 10, 100 or 1000 there must scale the values itself.

How the models are written
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The common constraints (constraints/bbe_common.sdc) give every input, clock pins included, an sg13g2_buf_4 driving cell by ``set_driving_cell ... [all_inputs]``. write_timing_model would count the clock pin's driver into every arc of the model (70 ps at slow in run 012). OpenSTA has no command to remove a driving cell, so the views session, after reading the constraints, gives clk and pclk a driving cell without a cell (``sta::set_drive_cell_cmd`` with a null cell), which leaves an ideal edge at the pin. This is an internal OpenSTA command, so a change of its arguments in a later OpenROAD stops the session with an error. The constraints themselves, which sign-off reads, are unchanged.
- The models contain no derates. Their clock-to-output arcs equal the block's flat timing without derates (out_valid at slow reads 3.579 ns in the model and in flat timing of run 012 without derates, and 3.758 ns late and 3.364 ns early with them). The chip should derate the block's arcs by its own 5%, as for its own cells. This leaves the early clock-to-output within 0.04 ns of flat timing, but the hold requirement at the stream inputs remains up to 0.20 ns below flat timing at slow (0.09 ns at fast), because the block's internal OCV is missing from the scalar check arcs, which a cell delay derate does not touch. The chip should keep that margin on hold at the block's inputs.
- Each output has one clock-to-output arc, from its latest path.
- The models are of functional mode. Scan shift has no model and is timed with the netlist, a SPEF and bbe_shift.sdc.

The hand-off SDC
~~~~~~~~~~~~~~~~

Each mode's SDC is written by write_sdc from the constraints as read, on the slow corner's parasitics.
It sources nothing.
Every port budget names the register that the constraints chose as nearest the mean clock arrival at slow, by ``-reference_pin`` (in run 019 ``u_engine.u_bay_even.error_word[3]$_DFF_P_/CLK`` for clk and ``u_regs.win_drops[8]$_DFF_PN0_/CLK`` for pclk).
The SDC keeps the clock pins' driving cells as sign-off had them, so that the netlist, a SPEF and the SDC together reproduce the block's sign-off timing.
Its exceptions are the clock-domain crossings and the reset assertion bounds, each with its reason in the constraints.
For flat timing at the chip level they apply below the block's instance path.

Revisions
---------

Three revisions are built from the same routed base, and each has its own set of views from ``make views BUILD=...``.

.. list-table::
   :header-rows: 1

   * - revision
     - build folder
     - change
     - what the chip sees
   * - base
     - build/bbe
     - none
     - the function of the interface note
   * - ECO A, ties to background
     - build/eco_a
     - A pixel whose foreground and background errors are equal goes to background.
     - Results differ for blocks with tied pixel errors, in the mask and, through later passes, in the chosen vectors. Ports and registers are unchanged.
   * - ECO B, early exit
     - build/eco_b
     - Passes stop when a pass leaves the mask unchanged, while CTRL bit 2 is set.
     - CTRL bit 2, reserved in the base, enables the early exit. With it set, a block can run fewer passes (out_data[103:102]) and leave sooner. With it clear, passes run as in the base.

Both ECOs are scripts on the routed base that leave the outline, pins and clock tree untouched (plan, Designed in for the ECOs, and Layout of the revisions). In release 2.2 (run 028):

- ECO A changes metal and via layers only: it ties one input pin in each pixel's vote to a constant from 24 spare tie cells, rewires 137 cells and reroutes 39 nets; no cell is added, moved, resized or removed, and sign-off's frozen check finds the base layers unchanged.
- ECO B is an all-layer change: it adds 344 cells (287 gates, the rest antenna diodes and buffers), upsizes 2 of the spare flops that it uses and removes 18 cells, and puts its 16 registers on spare scan flops, already on clock leaves and in the chains (sign-off's eco_cells: 335).

Spares for later changes
~~~~~~~~~~~~~~~~~~~~~~~~

The base holds 50 spare groups for the chip's own later changes, so that a small fix can be taken in metal and via layers only (plan, Spares).
Each group stands FIRM in the bay it serves, at least 60 um from any macro's pin edge, with its gate inputs tied low by its own tie cells, two antenna diodes on a low tie net, one free tielo and one free tiehi, and a scan flop of its bay's clock in that clock's chains.

.. list-table::
   :header-rows: 1

   * - bay (west to east)
     - groups
     - gates
     - flops
     - after both ECOs of release 2.2
   * - control
     - 8
     - 152
     - 8 clk, 8 pclk
     - ECO B took 1 clk and 2 pclk flops
   * - even line
     - 4
     - 76
     - 4 clk
     - all free
   * - pass (16 compare groups by the mask register, 12 reserve)
     - 28
     - 564
     - 28 clk
     - ECO B took 9 clk flops, ECO A 24 of the 56 free tie outputs
   * - odd line
     - 4
     - 76
     - 4 clk
     - ECO B took 1 clk flop
   * - result
     - 6
     - 114
     - 6 clk
     - ECO B took 3 clk flops

A reserve group holds inv 2, nand2 2, nor2 2, nand3 2, buf_2 2, and one each of and2, or2, xor2, xnor2, a21oi, o21ai, nor3, a22oi and mux2; a compare group nor2 6, xor2 3, xnor2 3, nand4 2, and one each of nor4, nor3, a21oi, a22oi, nand2, inv and buf_2.
Neither ECO of release 2.2 uses a spare gate, so all 982 stand free; runs/026-spares.txt gives each group's place, and the spare cells are named ``spare_<set>_<number>_<kind>_<index>``.
A change that needs a constant takes a free tie output; one that needs a diode takes a group's diode off its tie net.

The outline, pins and supply straps stay as in the base, so the abstract of each revision should equal the base's.
Software must know the revision, since the base ignores writes to CTRL bit 2 and reads it as 0.

An ECO revision is built by its own stages, so it names no stage before its views.
``make eco-a-layout`` and ``make eco-b-layout`` (and so ``make signoff``) end with the revision's views, by

::

    make views BUILD=build/eco_a VIEWS_AFTER=

Files that ``make views`` writes
--------------------------------

``make views`` (with ``BUILD`` naming the revision) writes everything into ``$(BUILD)/views``.
A session for each corner writes its model and SPEF, and the slow one also the abstract, the netlist and the GDS.
A session for each mode then writes its SDC on the slow SPEF.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - written by
   * - bbe.gds
     - layout, a copy of the final GDS (``make gds``)
     - slow session
   * - bbe.lef
     - abstract: pins, supply straps, obstructions on Metal1 to TopMetal1
     - slow session, write_abstract_lef
   * - bbe.v
     - final netlist, without supply pins
     - slow session, a copy of 6_final.v
   * - bbe_slow.lib, bbe_typical.lib, bbe_fast.lib
     - timing model of bbe_top in functional mode, one for each corner
     - the corner's session, write_timing_model
   * - bbe_slow.spef, bbe_typical.spef, bbe_fast.spef
     - extracted parasitics with the corner's capacitance scale
     - the corner's session, a copy of the flow's 6_final_CORNER.spef
   * - bbe_func.sdc, bbe_shift.sdc
     - constraints of each mode, written flat
     - the mode's session, write_sdc

The corner sessions also write the flow's own scaled copies (6_final_slow.spef and so on) beside the nominal SPEF, where the final stage writes the same files.

Views of run 019
~~~~~~~~~~~~~~~~

``make views`` ran in run 019 after the GDS (three corner sessions and two mode sessions, one after another, 2 minutes in all).
The following was checked on its output.

.. list-table::
   :header-rows: 1

   * - check
     - result (run 019)
   * - clock to output of out_valid, 1 fF, rising (slow / typical / fast model)
     - 3.574 / 2.289 / 1.587 ns
   * - clock to output of apb_ready, 1 fF, rising (slow / typical / fast model)
     - 1.599 / 1.015 / 0.693 ns
   * - clk insertion delay in the models (slow / typical / fast)
     - 2.295 to 3.581 / 1.476 to 2.267 / 1.030 to 1.554 ns
   * - ``source`` in the SDC files
     - none
   * - netlist, slow SPEF and func SDC read alone (scripts/views_check.tcl)
     - setup +0.156 ns, TNS 0, equal to sign-off
   * - netlist, fast SPEF and func SDC read alone (scripts/views_check.tcl)
     - hold +0.022 ns, equal to sign-off

The pin sides and order of the abstract were checked on run 012's views and not again, since pins and outline are frozen.

What was not checked
--------------------

- The views were not compared against flat timing at a chip level, since no chip netlist exists. The models were compared with the block's own flat timing only at a few ports (out_valid, win_valid, win_data[0], me_data[0], out_ready, apb_sel), in run 012.
- The models have no derates, and their input hold arcs miss up to 0.20 ns of the block's internal OCV at slow (see Timing views).
- The ECO revisions' views were read alone. ECO A's (run 020, the same database in run 021): the abstract is byte for byte the base's, and scripts/views_check.tcl gives setup +0.149 ns at slow and hold +0.022 ns at fast, equal to its sign-off. ECO B's (run 021): the abstract is byte for byte the base's, and scripts/views_check.tcl gives setup +0.225 ns at slow and hold +0.022 ns at fast, equal to its sign-off.
- The block's static drop was measured with its supply fed over all its TopMetal1 pin shapes, not at the crossings of the chip's TopMetal2 straps.
- The SPEF copies with a scaled C_UNIT were read back only by OpenSTA.
- The GDS and the abstract were not checked against each other beyond the pin sides. A chip-level DRC and LVS with the block in place has not been run.
- The netlist has no supply pins. The final stage of the base also writes one with them (6_final_power.v), which is not among the views because the ECO revisions do not write it.
