Run 024: the base rebuilt with the spare groups
===============================================

What ran
--------

A clean clone of 9d42522 with an empty build folder ran ``make signoff SIGNOFF_FLAGS=--record`` (4 threads, 6 for the clock tree and routing, 4 for each ECO, 8 cores for each sign-off), started at 14:13 UTC.
The base's stages, synthesis to the views, took 152 minutes: routing 91 minutes (5,439 s) and the repair on the routed database 40 minutes (2,410 s).
Sign-off of the base then ran while the ECOs were laid out; the run was stopped at hand-in, before any sign-off verdict, so nothing here is signed off.
By then 26 of the base's sign-off checks had finished in its log: 25 passed (lock, design, size, placement, antenna, bench, crossings, grid, equiv, parasitics, slack, corners, coverage, macros, constrained, clocks, exceptions, gatesim, power, sdc, routing, mutants, ir, rtl, lvs) and electrical failed on one pin at slow in both modes: u_bank_w1.u_sram/A_DOUT[46] drives 64.04 fF against 64 fF, with the 1.12 factor that sign-off puts on the kit's nominal extraction. DRC had not finished.

The base's final stage
----------------------

From build/bbe/reports/final_summary.txt (the flow's own timing, corner-scaled extraction), against run 021's base:

.. list-table::
   :header-rows: 1

   * - figure
     - run 024
     - run 021
   * - cells, routed
     - 35,362
     - 33,867
   * - setup at slow
     - +0.193 ns
     - +0.156 ns
   * - hold at fast / typical / slow
     - +0.016 / +0.055 / +0.077 ns
     - +0.022 / +0.042 / +0.082 ns
   * - SRAM input hold at fast
     - +0.039 ns
     - +0.022 ns
   * - mask update path at slow
     - +2.430 ns
     - +2.399 ns

final_electrical.txt lists two fanout misses against a limit of 8: wire7432/X drives 14 loads and u_engine.u_assign.mask_q[39]/Q drives 9.
Run 021's final stage had none. They were not examined before the stop; sign-off's electrical check would judge them.

The spares
----------

runs/024-spares.txt is the spares report (each group's wanted and placed centre, demand and cell area of its tile, cells), and runs/024-check-floorplan.txt the spare rules of scripts/check_floorplan.py on the global-route database.
Counts by bay and kind are in the plan (Spares): 982 gates, 58 flops (50 clk, 8 pclk), 100 diodes and 100 free tie outputs in 50 groups, 1,606 cells.

- 53 of the floorplan checks pass on 11_groute.odb, among them the counts, group size (widest 42.7 um, tallest 15.1 um), spacing (nearest 11.3 um), the 60 um keep-out, bays, driven inputs (2,618 of 2,618), tie fan-out and the spare flops' clocks and chains. On 9_placed.odb 54 pass and the congestion rule is skipped for want of guides.
- One fails: the congestion under spare_compare_14 reaches the rule's 0.75 and is reported above it. The group stands at (1990, 330) um, 103 um west of its wanted centre, among the majority cells.
- The padding rule is not judged after the clock tree (NOTE), by design of the check.

runs/024-congestion.png is the global-route congestion map of run 024 (worst of the two directions per tile; blue below half, green to yellow up to full) with the 50 groups in magenta, drawn by ``scripts/congestion.py --spares``.
The densest tiles are 0.99 (1936.8, 151.2 um, vertical) and 0.97; no tile is above 1.0.

ECO B's metal-only attempts
---------------------------

They ran on run 022, a clean clone of c50de1c (the same spare groups before the end caps and the busiest-quarter rule), with the ECO stage of the working tree of the day, which 9d42522 commits; run 022's build is gone with its machine, and the figures below are from its stage logs as read then.

- ECO A, metal-only: 64 pins tied to 27 spare tie cells, 0 cells added, moved, resized or removed, 42 nets rerouted in 10 minutes; setup +0.219 ns, hold at fast +0.060 ns, mask update path +2.487 ns; no new electrical miss. The stage accepted it.
- ECO B, attempt 1 (quarter flags, greedy assignment): 234 spare gates and 9 spare flops, 503 nets rerouted in 20 minutes; setup -3.649 ns at slow on the flag flops, mask update path +1.195 ns, a new capacitance miss on mask_q[10]/Q. Refused.
- ECO B, attempt 2 (column flags, spares in rounds, gates mapped again): 240 spare gates and 13 spare flops; estimate before routing -2.004 ns at slow, mask update path +1.498 ns. Routing stopped.

A third attempt was not made, and ECO B falls back to its all-layer form (plan, Metal-only form of ECO B).
