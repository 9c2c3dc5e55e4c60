Run 028: the base with diodes at the SRAMs, both ECOs laid out on it, sign-off and release
=========================================================================================

Run 028 is a clean clone of 9c13391 whose build folder is run 027's (runs/027-diodes.rst): a clean clone of 25c8235 with an empty build folder, brought to 1c3acaf, which built the base with the diodes at the SRAMs (plan, Floorplan, Diodes at the SRAMs) to its final database, GDS and views.
Between 1c3acaf and 9c13391 only scripts/, doc/, runs/, README and Makefile targets outside the flow changed, so no flow stage's inputs differ.
The machine and the build folder under /var/cache outlived the session that made run 027; the clone is new, and its build link points at that folder.

``make signoff SIGNOFF_FLAGS=--record ROUTE_THREADS=8`` ran once in the clone, with THREADS=4, ECO_THREADS=4, SIGNOFF_CORES=8 and ANTENNA_THREADS=4 at their defaults, from 19:06 to 21:46 UTC (160 minutes):

- Every base stage from synthesis to the views was up to date by its content hash and did not run; only the two pictures ran again, since their command names the clone's absolute path.
- The base's sign-off, the strict antenna check on its GDS and the project's checks ran while ECO A and ECO B were laid out side by side; then each ECO's sign-off, strict antenna check and project checks ran once its layout was done.
- make exited 0: each revision's line reads ``project checks and sign-off exit 0``.

The release runs, ``signoff run signoff/NAME.toml --release --out build/signoff/NAME-release``, ran afterwards in the same clone on the same databases (base and ECO A with -j 5 each while ECO B's sign-off ran, ECO B with -j 12).

Sign-off
--------

::

    SIGNOFF PASS bbe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS bbe_eco_a: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS bbe_eco_b: 31 passed; not applicable: rebuilt, levels, record

Release runs::

    SIGNOFF PASS bbe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bbe_eco_a: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bbe_eco_b: 32 passed; not applicable: rebuilt, levels

Each sign-off took 66 to 69 minutes, most of it in drc (3,928, 3,934 and 3,818 s), against 30 to 50 minutes for a whole sign-off in run 026.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - base
     - ECO A
     - ECO B
   * - setup at slow, func
     - +0.059 ns
     - +0.059 ns
     - +0.060 ns
   * - hold at fast / typical / slow
     - +0.012 / +0.030 / +0.068 ns
     - +0.012 / +0.031 / +0.068 ns
     - +0.012 / +0.031 / +0.069 ns
   * - power, IR drop
     - 69.7 mW, 0.10%
     - 69.7 mW, 0.10%
     - 69.7 mW, 0.10%
   * - cells placed, cell area
     - 35,502, 881,889 um2
     - 35,502, 881,889 um2
     - 35,828, 885,398 um2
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

Against release 2.1 (run 026), setup at slow is 52 ps less and hold at fast 27 ps less.
The worst setup path is the loader's look at a held beat (u_loader.held_other_q, +0.059 ns); the worst hold endpoint at each corner is u_bank_w0 A_DIN[58] (+0.012 ns at fast), whose net carries a macro diode in front of the pin.
On the endpoints that scripts/correlation.py lists, the flow's final figures agree with sign-off's within 2 ps on each revision.

The strict antenna check
------------------------

scripts/antenna_strict.py ran beside each sign-off on the revision's final GDS (4 threads, 27 to 30 minutes each while the sign-offs ran)::

    bbe:       INFO antenna strict: 27 rules read from .../antenna_strict.lyrdb, 40 results
               PASS antenna strict: no result of Ant.b to Ant.f over the allowance on .../bbe/6_final.gds
    bbe_eco_a: INFO antenna strict: 27 rules read from .../antenna_strict.lyrdb, 40 results
               PASS antenna strict: no result of Ant.b to Ant.f over the allowance on .../eco_a/6_final.gds
    bbe_eco_b: INFO antenna strict: 27 rules read from .../antenna_strict.lyrdb, 40 results
               PASS antenna strict: no result of Ant.b to Ant.f over the allowance on .../eco_b/6_final.gds

In each, the 40 results that stand are cumulative metal ratios of 200 (8 results), 201 (12) and 202 (20) on the gates of the same four cells as in run 027, none inside an SRAM.
The three SRAM address nets that release 2.1's GDS broke are not listed in any revision.

ECO A: metal-only
-----------------

The patch (eco_patch.log)::

    eco_patch: 64 points changed, 0 new registers
    eco_patch: 0 cells added {}, 0 spare gates {} and 0 spare flops used, 64 pins tied to 24 constant nets, 0 cells removed, 137 cells rewired, 210 edits

The routing stage (reports/eco_summary.txt): 0 cells added, resized, moved or removed; 24 spare tie outputs used (14 tielo, 10 tiehi); 39 nets rerouted in 24 minutes (1,811 s for the stage); setup +0.082 ns at slow, hold +0.012 ns at fast, mask update path +2.506 ns; no new electrical miss.

ECO B: all-layer
----------------

The patch (eco_patch.log)::

    eco_patch: 51 points changed, 16 new registers
    eco_patch: 287 cells added {...}, 0 spare gates {} and 16 spare flops used, 0 pins tied to 0 constant nets, 18 cells removed, 17 cells rewired, 1693 edits

Its 16 registers stand on the same spare flops as in run 026: ``column_unchanged[0..7]`` on the clk flops of compare groups 1, 4, 0, 2, 7, 3, 11 and 14, ``exit_check`` on pass_10, ``first_held_q`` on odd_1, ``early_exit_q``, ``line_one_sided_q`` and ``line_ones_q`` on result_0, 5 and 4, ``early_exit_copy`` on control_5 (clk), and the pclk registers ``early_exit`` and ``early_exit_hold`` on control_1 and control_5.

The routing stage (reports/eco_summary.txt)::

    cells_added                       344
    cells_resized                       2
    cells_moved                         0
    cells_removed                      18
    spares_used                        16
    nets_rerouted                     603
    route_minutes                      66
    mask_slack_slow                 1.991
    spare_flops_setup_slow          0.097
    spare_flops_hold_fast           0.165
    setup_wns_slow                  0.084
    hold_wns_fast                   0.012

The two resized cells are the spare flops of ``early_exit_copy`` and ``early_exit_q`` (sdfrbpq_1 to sdfrbpq_2, found by comparing each instance's master with the base's final database); no base cell was resized.
The 18 removed cells are the 11 spare tie cells whose flops' resets now come from the design and 7 base cells.
Detailed routing took 3,970 s with one antenna round (check_antennas found 2 nets after the first route and none after the round), against 27 minutes in run 026; the repair stage had nothing to do.
runs/028-eco-b-flag-path.txt is the flag path, from foreground_error_q[119] to column_unchanged[5] on spare_compare_3_flop_clk_0, at +0.097 ns (run 026: +0.239 ns).
The mask update path is +1.991 ns in ECO B's final stage: the 2 ns that the plan keeps on it is a figure of the base (+2.507 ns), which the ECO's compare loads.

Project checks
--------------

Scan shift (8 chains of 832 flops on clk and one of 327 on pclk, each shifting its length through the final netlist), four-state reset, port-register skew (clk -0.209 ns at slow and -0.075 ns at fast against the register mean, pclk -0.033 and -0.014 ns), correlation and SRAM pins pass on all three revisions.
scripts/check_floorplan.py passes its 54 rules on all three final databases, ECO A's and ECO B's with ``--base build/bbe/6_final.odb``; on ECO B every spare count rule passes with the tie cells that the revision removed (runs/028-check-floorplan-eco-b.txt).
Its congestion rule reads 0.73 under spare_compare_1 on each revision, against 0.75.
Its padding note, which it does not judge after the clock tree, lists 1 spare cell on the base and ECO A (spare_result_5_constant_hi_0 against the hold buffer hold6479) and 3 on ECO B (also spare_control_5_flop_clk_0 and spare_control_5_tiehi_6 against each other, since the flop was upsized).

Not checked
-----------

- The base's stages were not run again in this run: its databases are run 027's, and were not compared with a second build.
- The flow's final electrical report on the base lists two fanouts over 8 that count antenna diodes: e0_wdata[62] (16 loads, 12 of them diodes) and net6274 of wire6426 (11 loads, 8 diodes); sign-off counts diodes as capacitance and not as fanout, and its electrical check passes. Why that net carries 12 diodes was not examined.
- The slow detailed routing was not examined further: ECO B's routing took 66 minutes here against 27 in run 026, and each sign-off's drc about 64 minutes.
