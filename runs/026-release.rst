Run 026: the mended loader, the base rebuilt with ECO A and ECO B, sign-off and release
=======================================================================================

Run 026 is a clean clone of 9eef236 (the loader mend and ECO B's first-mask load) with an empty build folder (a link to a fresh folder under /var/cache).
``make signoff SIGNOFF_FLAGS=--record ROUTE_THREADS=8`` built the base, with THREADS=4, ECO_THREADS=4 and SIGNOFF_CORES=8 at their defaults.
Two bench commits (3bc1023 and 7cf83f0, tb/ and eco/eco_b.patch's bench only) were pulled in while the base was in detailed routing, before any ECO or sign-off stage had started; no flow stage's inputs changed.
The run then went as follows, each step in the same clone and build folder:

1. The base's first sign-off failed drc alone, with 28 checks passing (below), and the run was stopped there, with ECO A in sign-off and ECO B in routing.
2. 296c5ed changed the final stage and was pulled in, and the same ``make signoff`` was started again. Every stage up to the repair on the routes was up to date; the final stage, the GDS and the views ran again, and the base signed off (``SIGNOFF PASS bbe: 29 passed``). ECO A signed off on it too, and ECO B's sign-off failed equivalence and gate-level simulation (ECO B's first layout, below); that sign-off was stopped.
3. ce267eb changed the ECO patch stage and ECO B's patch and was pulled in. ``make -k -j 2 signoff-bbe_eco_b eco-a-layout`` with the same flags laid out both ECOs again from their patch stages (ECO A's edits came out the same, and its routing stage ran again on them) and signed off ECO B.
4. A ``make signoff-bbe_eco_a`` started without ``ROUTE_THREADS=8`` began the base's clock-tree stage again, since the stage hash includes the thread count, and was stopped after 30 seconds, before the stage wrote its database. Its stamp was written back with the hash that stage.py gives for the original command (checked: it chains to the stored stamp of the next stage); the clock-tree log in the build folder is that of the stopped attempt. ``make signoff-bbe_eco_a SIGNOFF_FLAGS=--record ROUTE_THREADS=8`` then found every stage up to date and signed off ECO A.

From the empty folder to the end of ECO B's sign-off and project checks took 227 minutes (05:04 to 08:51 UTC), including the stopped work.

The base
--------

Stage times (stage log, seconds): synthesis 21, placement 17, spares 2, resize 263, clock tree 87, repair at global route 71, global route 31, detailed route 2,834 (eight threads, three antenna rounds), extraction 11, repair on the routes 1,304, final 53, GDS 8, views 74.
The base reached its views 81 minutes after the start.

The mended loader's synthesis moved the bay widths, which the macros stage derives from the cells of each bay, so the rows' ends stand up to 2.4 um from run 025's (compared on the grid stage of 0251a1f's tree, run again for this); the outline, the pins and the pin order are unchanged.

The repair on the routed database (reports/postroute_summary.txt)::

    figure                     before      after
    setup_wns_slow              0.112      0.109
    hold_wns_fast               0.049      0.039
    mask_slack_slow             2.507      2.501
    electrical_violations          10          0
    cells_added                   147
    cells_resized                   0
    nets_rerouted                 281

The final stage (reports/final_summary.txt): 34,557 cells, 876,567 um2, setup +0.109 ns at slow, hold +0.039 / +0.065 / +0.104 ns at fast / typical / slow, the mask update path +2.501 ns.
The worst setup path runs from win_tag[21] to the loader's new ``held_other_q`` (3.7 ns of input delay, 2.73 ns from the pin to the flop); the worst hold endpoint is an SRAM data input (u_bank_w2 A_DIN[53], +0.039 ns at fast).

Sign-off's drc on the first final database::

    FAIL  drc          3 of 6 items passed, 1625 s
            fail rule/M5.b: 1 of '5.17. M5.b: Min. Metal5 space or notch: 0.21 um.' at (1032.07, 668.15) in bbe_top
            fail rule/TV1.a: 2 of '5.21. TV1.a : Min. and max. TopVia1 width: 0.42 um' at (1031.61, 758.57) in bbe_top, (1032.45, 758.57) in bbe_top
            fail rule/TV1.b: 1 of '5.21. TV1.b : Min. TopVia1 space: 0.42 um' at (1032.03, 758.57) in bbe_top

The pass bay's rows now start at x 1031.04, under the VSS TopMetal1 strap at 1028.18 to 1033.18, which the Metal5 straps of u_bank_e0's macro grid also reach.
pdngen placed each rail's Metal1-to-TopMetal1 stack there without checking it against the macro grid: at y 758.5 the stack's TopVia1 array overlaps the strap's, and at y 667.8 its Metal5 pad stands 0.085 um from the strap.
The final stage now removes a rail stack whose top via comes within 0.42 um of a macro strap; on this database it removed three VSS stacks of 5,564 (the two flagged and one at y 40.32), and check_power_grid found every shape of both supplies connected.

The spares
----------

The spares plan is that of run 025 (50 groups, 1,606 cells; plan, Spares), placed again by the same rules (runs/026-spares.txt).
scripts/check_floorplan.py passes all 54 rules on 11_groute.odb (the worst global-route tile under a group 0.71, spare_odd_0) and on the base's 6_final.odb (0.72, spare_pass_10); the repair on the routes rerouted 281 nets here against 2,125 in run 025.
runs/026-congestion.png is the global-route congestion map with the groups in magenta.

ECO B's first layout and its mend
---------------------------------

The first ECO B layout of this run (the patch of 9eef236, where the mask register loaded the line mask as read) was signed off with ECO A's and stopped there, since sign-off had already failed two checks::

    FAIL  gatesim      23 of 24 items passed, 260 s
            fail final/test=exit,cases=: fails from seed1, seed2, seed3, ones: BENCH FAIL: 1 errors, first: result 1 differs
    FAIL  equiv        5 of 6 items passed, 363 s
            fail registers: 64 of 6938 registers' next states differ from the synthesised netlist: u_result.init_mask_q[0], u_result.init_mask_q[10], ...

The ECO patch stage had found 42 changed points, as for the earlier patch, and left the 64 first-mask loads as they were: they differ only when a 64-bit SRAM word is all ones or all zeros, which none of its random patterns gave.
ce267eb gives every bit of a bus the same words in the last eighth of the patterns; the stage then finds all 106 points, and ECO A's edits come out unchanged (the same eco_edits.tcl).
Loading the line mask as read, though, rebuilt the 64 load cones: 387 cells added and 312 removed by the patch stage alone, which with the routing stage's additions passes the ECO's 400 cells.
ce267eb therefore keeps the base's load and compares pass 1 with a stand-in beside the mask register (plan, ECO B: early exit), and the revision was laid out again from the patch stage on.

ECO A: metal-only
-----------------

The patch (eco_patch.log)::

    eco_patch: 64 points changed, 0 new registers
    eco_patch: 0 cells added {}, 0 spare gates {} and 0 spare flops used, 64 pins tied to 24 constant nets, 0 cells removed, 137 cells rewired, 210 edits

The routing stage's summary (reports/eco_summary.txt): 0 cells added, resized, moved or removed; 24 spare tie outputs used (14 tielo, 10 tiehi); 39 nets rerouted in 9 minutes; setup +0.118 ns at slow, hold +0.039 ns at fast, mask update path +2.500 ns; no new electrical miss.

ECO B: all-layer
----------------

The patch of ce267eb (eco_patch.log)::

    eco_patch: 51 points changed, 16 new registers
    eco_patch: 287 cells added, 0 spare gates and 16 spare flops used, 0 pins tied to 0 constant nets, 18 cells removed

Its 16 registers stand on spare flops: ``column_unchanged[0..7]`` on the clk flops of compare groups 1, 4, 0, 2, 7, 3, 11 and 14, ``exit_check`` on pass_10, ``first_held_q`` on odd_1, ``early_exit_q``, ``line_one_sided_q`` and ``line_ones_q`` on result_0, 5 and 4, ``early_exit_copy`` on control_5 (clk), and the pclk registers ``early_exit`` and ``early_exit_hold`` on control_1 and control_5.

The routing stage (reports/eco_summary.txt)::

    cells_added                       366
    cells_resized                       2
    cells_moved                         0
    cells_removed                      18
    spares_used                        16
    nets_rerouted                     603
    route_minutes                      27
    mask_slack_slow                 2.024
    spare_flops_setup_slow          0.239
    spare_flops_hold_fast           0.167
    setup_wns_slow                  0.117
    hold_wns_fast                   0.039

The two resized cells are the spare flops of ``early_exit_copy`` and ``early_exit_q`` (sdfrbpq_1 to sdfrbpq_2); no base cell was resized. The repair stage had nothing to do.
runs/026-eco-b-flag-path.txt is the flag path, from foreground_error_q[119] to column_unchanged[6] on spare_compare_11_flop_clk_0, at +0.239 ns.

Sign-off
--------

::

    SIGNOFF PASS bbe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS bbe_eco_a: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS bbe_eco_b: 31 passed; not applicable: rebuilt, levels, record

Release runs, each with its own ``--out``, on the same databases::

    SIGNOFF PASS bbe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bbe_eco_a: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bbe_eco_b: 32 passed; not applicable: rebuilt, levels

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - base
     - ECO A
     - ECO B
   * - setup at slow, func
     - +0.112 ns
     - +0.112 ns
     - +0.109 ns
   * - hold at fast / typical / slow
     - +0.039 / +0.065 / +0.104 ns
     - +0.039 / +0.066 / +0.106 ns
     - +0.039 / +0.072 / +0.113 ns
   * - power, IR drop
     - 69.6 mW, 0.10%
     - 69.6 mW, 0.10%
     - 69.7 mW, 0.10%
   * - eco_cells (at most 400)
     -
     - 24
     - 335
   * - mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - bench figures
     - 124 cycles a block, latency 131
     - the same
     - the same with bit 2 clear; 117.3 cycles a block, latency 137 worst and 98.0 mean with it set

Against run 025, setup at slow is 29 ps less (the worst path is now the loader's new look at a held beat, from win_tag[21]) and hold at fast 41 ps less (u_bank_w2 A_DIN[53]); the repair on the routes added 147 cells against 1,063.

Project checks
--------------

Scan shift (8 chains of 832 flops on clk and one of 327 on pclk, each shifting its length through the final netlist), four-state reset, port-register skew (clk -0.215 ns at slow and -0.077 ns at fast against the register mean, pclk -0.033 and -0.014 ns), correlation and SRAM pins pass on all three revisions.
scripts/check_floorplan.py passes on the base and ECO A and fails its spare count rules on ECO B::

    FAIL spare count pass: 907 cells of 916 in 28 groups (spare_compare_0 tie hi 0 of 1, spare_compare_1 tie hi 0 of 1, spare_compare_2 tie hi 0 of 1 ...)
    FAIL spare count control: 256 cells of 256 in 8 groups (spare_control_5_flop_clk_0 is a sg13g2_sdfrbpq_2, not a sg13g2_sdfrbpq_1)
    FAIL spare count odd: 123 cells of 124 in 4 groups (spare_odd_1 tie hi 0 of 1)
    FAIL spare count result: 185 cells of 186 in 6 groups (spare_result_0_flop_clk_0 is a sg13g2_sdfrbpq_2, not a sg13g2_sdfrbpq_1, spare_result_0 tie hi 0 of 1)

The rule compares a revision with the base's spare plan, and ECO B uses spares, so ``make signoff-bbe_eco_b`` exits with an error; the congestion rule passes on all three (0.72, 0.74 and 0.70).

Not checked
-----------

- The drc fix was judged by sign-off's drc on the new final database only; the removed stacks were not compared with the kit's deck on their own.
- The flow's final electrical report on the base lists four capacitance overshoots of 0.01 pF or less and one fanout of 13 with antenna diodes, which sign-off's electrical check does not find; the difference between the two extractions there was not examined.
- No second build of the same tree was made, so this run's databases were not compared bit for bit with another.
