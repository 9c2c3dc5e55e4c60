Run 025: the base with spare groups, ECO A metal-only and ECO B all-layer, from a clean clone, sign-off and release
=================================================================================================================

Run 025 is a clean clone of e73caf0 with an empty build folder (a link to a fresh folder under /var/cache).
``make signoff SIGNOFF_FLAGS=--record`` built the base, signed it off while both ECOs were laid out side by side, and signed off each ECO when its layout was done, with the default thread counts (THREADS=4, ROUTE_THREADS=6, ECO_THREADS=4, SIGNOFF_CORES=8).
No stage was run by hand, and no commit was pulled in during the run.
The release runs (``signoff run signoff/NAME.toml --release --out build/signoff/NAME-release``) followed on the same databases, each once its revision's sign-off had finished.

A second build of the same tree (the working tree of e73caf0, before the run) reached the same 9_placed.odb, 11_groute.odb and 13_postroute.odb, bit for bit (same MD5).

The base
--------

Stage times (stage log, seconds): synthesis 68, placement 41, spares 5, resize 483, clock tree 181, repair at global route 132, global route 57, detailed route 7,029 (three antenna rounds), extraction 15, repair on the routes 2,040, final 81, GDS 15, views 148.
The base took 173 minutes from the empty folder to its views; detailed routing took 117 minutes, against 91 in run 024.

The repair on the routed database (reports/postroute_summary.txt)::

    figure                     before      after
    setup_wns_slow              0.120      0.141
    hold_wns_fast               0.037      0.080
    mask_slack_slow             2.370      2.368
    electrical_violations          11          0
    cells_added                  1063
    cells_resized                   3
    nets_rerouted                2125

Its 11 mending buffers serve the six capacitance misses that repair left (a flop output and five SRAM data outputs, u_bank_w1 A_DOUT[46] among them; reports/postroute_mend.txt) and, new in e73caf0, five more SRAM data outputs above 95% of their 64 fF limit at slow (u_bank_w1 A_DOUT[34] 61.19 fF, u_bank_w2 A_DOUT[0] 61.03, u_line_v A_DOUT[22] 63.85, A_DOUT[7] 64.49 and A_DOUT[4] 62.63, each read on the scaled extraction after repair).
Run 024's sign-off had failed on u_bank_w1 A_DOUT[46] at 64.04 fF, an output that the flow's own extraction put just under the limit.

The final stage (reports/final_summary.txt): 35,488 cells, 893,550 um2, setup +0.141 ns at slow, hold +0.080 / +0.118 / +0.152 ns at fast / typical / slow, the mask update path +2.368 ns (background_error_q[511] to mask_q[54]).
Its electrical report lists two fanout figures over 8, wire6619/X with 13 loads and fanout6597/X with 10, of which 10 and 5 are antenna diodes; the gates alone are 3 and 5, and sign-off's electrical check passes.

The spares
----------

runs/025-spares.txt is the spares report, runs/025-check-floorplan.txt the spare rules of scripts/check_floorplan.py on 11_groute.odb (54 passed, padding not judged after the clock tree), and runs/025-congestion.png the global-route congestion map with the 50 groups in magenta.
The counts by kind and bay are those of run 024 (plan, Spares); the places changed, since a place now counts the busiest estimate tile under the group's whole width: the compare groups stand 45 to 249 um from their wanted centres, and the worst global-route tile under any group is 0.72 (spare_compare_6), against 0.754 under spare_compare_14 in run 024.

The same rule on later databases of this run: 0.69 on 12_route.odb (after detailed routing), 0.79 under spare_compare_6 and 0.76 under spare_compare_12 on 13_postroute.odb and 6_final.odb, over the limit of 0.75.
The repair on the routes added 1,063 cells and gave each of the 2,125 nets that it rerouted new guides, three gcells wide on every layer, and the rule reads its demand from the guides; five hold buffers of that repair also stand against spare cells (the padding note).
``make signoff`` runs the floorplan checks on each revision's 6_final.odb, so this rule fails there for the base and both ECOs; it stays open (README, Status).

ECO A: metal-only
-----------------

The patch (eco_patch.log)::

    eco_patch: 64 points changed, 0 new registers
    eco_patch: 0 cells added {}, 0 spare gates {} and 0 spare flops used, 64 pins tied to 25 constant nets, 0 cells removed, 138 cells rewired, 212 edits

The routing stage's summary (reports/eco_summary.txt): 0 cells added, resized, moved or removed; 25 spare tie outputs used (16 tielo, 9 tiehi); 40 nets rerouted in 19 minutes; setup +0.141 ns at slow, hold +0.080 ns at fast, mask update path +2.373 ns; no new electrical miss.
The estimate before routing gave the same setup and hold.

ECO B: all-layer
----------------

ECO B is laid out in its all-layer form (eco/layout.mk: ECO_METAL a, ECO_REPAIR b), since its metal-only form missed the flag path's setup in the two attempts of run 022 (plan, Metal-only form of ECO B).
The patch (eco_patch.log)::

    eco_patch: 42 points changed, 13 new registers
    eco_patch: 177 cells added, 0 spare gates and 13 spare flops used

Its 13 registers stand on spare flops: ``column_unchanged[0..7]`` on the clk flops of compare groups 1, 4, 0, 6, 13, 2, 15 and 14, ``exit_check`` on pass_10, ``early_exit_copy`` on control_5 (clk), ``early_exit_q`` on result_2, and the pclk registers ``early_exit`` and ``early_exit_hold`` on control_1 and control_5.

The routing stage (reports/eco_summary.txt)::

    cells_added                       202
    cells_resized                       2
    cells_moved                         0
    cells_removed                      18
    spares_used                        14
    nets_rerouted                     401
    route_minutes                      51
    mask_slack_slow                 2.031
    spare_flops_setup_slow          0.265
    spare_flops_hold_fast           0.127
    setup_wns_slow                  0.131
    hold_wns_fast                   0.080
    electrical_new                      0

Its verdict was ``accepted``, so the repair stage had nothing to do.
The flag path (the worst setup into the new registers) keeps +0.265 ns at slow, and the mask update path +2.031 ns, above the 2 ns that the base keeps for the ECOs.
The final stage: 35,672 cells, 895,686 um2, setup +0.131 ns at slow, hold +0.080 / +0.118 / +0.151 ns.

Sign-off
--------

``make signoff`` ran from 18:13 to 23:03 UTC, 17,437 s (291 minutes), and exited with an error: the three sign-offs passed, and the project's floorplan check failed on each revision.

::

    SIGNOFF PASS bbe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS bbe_eco_a: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS bbe_eco_b: 31 passed; not applicable: rebuilt, levels, record

Sign-off's figures:

- base: setup +0.141 ns at slow (u_engine.u_accumulator.inside_pair_q[0][7], equal to the flow's figure), hold +0.080 / +0.118 / +0.152 ns at fast / typical / slow, shift-mode setup +2.759 ns, 31,193 timed endpoints, 69.4 mW in the workload run, IR drop 0.09% (1.13 mV), 893,550 um2 of cells.
- ECO A: setup +0.141 ns, hold +0.080 ns, 69.4 mW, eco_cells 25; the frozen check finds ports, pins, pin order, outline, clock tree and base layers unchanged (cells_added 25, the spare tie cells that it connects; nets_rerouted 179 by sign-off's count).
- ECO B: setup +0.131 ns (the accumulator path of the base), hold +0.080 / +0.118 / +0.151 ns, 69.4 mW, eco_cells 196 (added 196, moved 0; resized 2, removed 18; nets_rerouted 563 by sign-off's count); the frozen check finds ports, pins, pin order, outline and clock tree unchanged. The faults check runs the revision's declared fault (an engine that loads the mask at setup) and sees the mask-load assertion fail on it.
- Bench figures: 124 cycles per block and 131 cycles of latency on every revision; with ECO B's bit set 117.3 cycles per block, latency 137 worst and 98 mean.

The project's checks on each revision:

- scripts/check_floorplan.py fails on all three final databases: its spare congestion rule reads 0.79 under spare_compare_6 and 0.76 under spare_compare_12 on the base (0.79 and 0.78 on ECO A, 0.81 and 0.76 on ECO B), over 0.75. The rule reads 0.72 on 11_groute.odb and 0.69 on 12_route.odb and first fails on 13_postroute.odb (The spares, above). On ECO B it also fails three spare count rules: 10 spare tiehi cells that held the resets of the spare flops that ECO B uses were removed with their last load, and the spare flop of early_exit_copy was upsized to sdfrbpq_2. Every other floorplan rule passes (50 to 53 of 54 to 55).
- scripts/scan_shift.py: every chain shifts its length (8 chains of 831 or 832 flops on clk, 327 on pclk) through each final netlist.
- scripts/four_state.py: no control output unknown after reset over 3 us of each final netlist.
- scripts/clock_skew.py: port registers within +0.175 ns (clk, slow) and +0.074 ns (clk, fast) of the port-register mean, pclk within +0.017 ns.
- scripts/correlation.py: the final stage's worst endpoints are within 1 ps of sign-off's on every revision; on ECO B the flag flop spare_compare_0_flop_clk_0 reads +0.265 ns in both.
- scripts/sram_pins.py: SRAM input hold at fast +0.080 ns (u_bank_w0 A_DIN[57]), addresses +0.134, enables +0.403 ns.

make's log does not show each script's exit status, so scan shift, four-state, clock skew, correlation and SRAM pins were run again after the run on the same databases, and each exited 0 on all three revisions.

Release runs
------------

Each release run had its own output folder and started when its revision's sign-off had finished: bbe at 22:09 (1,684 s), bbe_eco_a at 22:30 (1,786 s) and bbe_eco_b at 23:01 (1,559 s).

::

    SIGNOFF PASS bbe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bbe_eco_a: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bbe_eco_b: 32 passed; not applicable: rebuilt, levels

The record check of each release run passed against runs/signoff.csv as --record wrote it in this run (17, 18 and 22 items), and that file is committed with this record.
