Run 020: the three revisions from a clean clone, sign-off and release
====================================================================

Run 020 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of f8d97d1 with an empty build folder, with the default thread counts (THREADS=4, ROUTE_THREADS=6, ECO_THREADS=4, SIGNOFF_CORES=8).
Two later commits were pulled into the clone while it ran, each before any stage that reads the files it changed:

- 0e045fe (ECO legalization with padding) while the base was in detailed routing; it changed flow/eco_route.tcl and the [eco] settings, which no base stage reads.
- 10d38da (no spare gates for new logic) while both ECOs were in their routing stage. ECO B's routing stage was stopped, with its sign-off target, and run again on its own at 10d38da by ``make signoff-bbe_eco_b SIGNOFF_FLAGS=--record`` in the same clone. ECO A's stages had read the settings before the pull; ECO A takes no spare gate, and its patch stage run again at 10d38da writes the same edits, byte for byte.

The base
--------

Every base database is bit for bit run 019's (same MD5 for 11_groute.odb, 12_route.odb and 6_final.odb), so the base's figures are run 019's (runs/019-signoff.rst).

=====================  ==========
stage                  wall time
=====================  ==========
synthesis              41 s
placement and repair   6.3 min
clock tree             2.4 min
repair at global route 1.3 min
global route           36 s
detailed route         49.6 min
repair on the routes   27.2 min
final, GDS, views      2.8 min
sign-off               33 min
=====================  ==========

The flow took 92 minutes from an empty build folder to the views.
Sign-off of bbe, with the project's checks (scan shift, four-state reset, floorplan and scan, port-register skew, correlation, SRAM pins), all exit 0::

    figures: bench_cycles_per_block=124 bench_latency_cycles=131 synth_cells=22505 die_area_um2=2.8252e+06 core_area_um2=2.7407e+06 cell_area_um2=8.7408e+05 wire_length_um=3.7535e+06 power_mw=68.105 period_ns=7.407 setup_slack_ns=0.15637 hold_slack_ns=0.021514 timed_endpoints=31101 exceptions=10 excepted_endpoints=2618 max_delays_ns=7.407
    SIGNOFF PASS bbe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

ECO A
-----

``make eco-a-layout`` ran after the base's views, beside the base's sign-off, on 4 threads::

    cells_added                        66
    cells_resized                       0
    cells_moved                         0
    cells_removed                     257
    spares_used                         0
    nets_rerouted                     548
    route_minutes                      23
    mask_slack_slow                 2.361
    setup_wns_slow                  0.149
    setup_tns_slow                  0.000
    hold_wns_fast                   0.022
    hold_wns_typical                0.042
    hold_wns_slow                   0.082
    electrical_new                      0
    electrical_base                     0

The ECO stage counts two antenna diodes among its 66 added cells; sign-off's eco_cells counts 64.
Of the 548 changed nets, 467 kept the base's guides and gained branches to their new pins.
Its routing took 23 minutes, against 40 minutes on 2 threads and star guides for every changed net (e814c15).

Sign-off of bbe_eco_a and the project's checks, all exit 0::

    SIGNOFF PASS bbe_eco_a: 30 passed; not applicable: rebuilt, levels, faults, record

Its views: the abstract is byte for byte the base's, and scripts/views_check.tcl on the netlist, SPEF and func SDC gives setup +0.149 ns at slow and hold +0.022 ns at fast, equal to sign-off.

ECO B
-----

At f8d97d1 ECO B's patch took 59 spare gates from the mask cluster, and its routing was stopped: a local run of the same stage had shown 96 router violations after six passes, then a pass of over 28 minutes.
The probes that led to 10d38da ran the stage's routing with one or a few passes and the router's report after each pass (-drc_report_iter_step):

- with star guides for every changed net, the first pass left 14,518 violations, mostly where the 64 mask bits, each with a new compare load beside its register, were rerouted over up to six macros; keeping the base's guides for nets whose driver stayed in place, and branches to the new pins, left 10,522 after the first pass and 962 after the second, 404 of them in the 100 um square of the new cells;
- with the new cells legalized two sites apart, 760 were left after the second pass and 135 after the fourth, 82 of them inside the mask cluster of spare cells (x 2,060 to 2,127 um, y 131 to 260 um), 57 on Metal2 among the spares' pins and the tie nets of the spares not taken.

At 10d38da the patch takes no spare gate, and ECO B's routing stage ran on its own in the clone (``make signoff-bbe_eco_b SIGNOFF_FLAGS=--record``)::

    eco: setup at slow -1.251 before repair
    eco: added 247 resized 3 moved 0 removed 8, 473 nets to route
    reroute: 215 of them keep their guides and gain branches
    router violations after passes 0 to 4: 10,144, 546, 526, 71, 0 (the fourth a "guides tiles" pass of about 20 minutes)
    antenna rounds: 16 nets, then 2, then none; routing 89 minutes in all

It routed clean, but the stage refused the database::

    mask_slack_slow                 1.786
    spare_flops_setup_slow         -0.265
    setup_wns_slow                 -0.265
    hold_wns_fast                   0.023
    electrical_new                      2
    2 new slew, capacitance or fanout violations, for example {capacitance {u_result.init_mask_q[41]$_DFFE_PP_/Q}} {capacitance {u_result.init_mask_q[28]$_DFFE_PP_/Q}}

The flag flop (u_engine.u_assign.mask_unchanged on spare_mask_flop_3) missed setup by 0.265 ns on the routed extraction, where repair on placement estimates had left it at +0.1 ns, and two base nets that the router had moved over the macros broke the capacitance limit.
bd710bd adds the repair stage for a refused ECO (flow/eco_repair.tcl): repair_design and setup repair on the refused database's own extraction, no hold repair, reroute of the changed nets and the routing stage's checks.
In the clone, the refused routing stage has no stamp, so the repair stage and the later ECO B stages were run by their own commands, as eco/layout.mk writes them at bd710bd; a ``make eco-b-layout`` from a clean checkout runs them after the tolerated refusal.

The first run of the repair stage (bd710bd) inserted 23 buffers by repair_design and resized 7 cells for setup, but once its 66 changed nets were routed the flag path read -0.190 ns, where repair had left +0.035 ns on estimates, and repair_design had left the two capacitance misses as they were::

    setup_wns_slow_before          -0.265
    mask_slack_slow_before          1.786
    electrical_before                   2
    cells_added                        23
    cells_resized                       7
    nets_rerouted                      66
    setup_wns_slow                 -0.190
    mask_slack_slow                 1.766
    hold_wns_fast                   0.023
    electrical                          2

The stage had also written its extraction over its input's, which was extracted again from the refused routing database (the same 34,015 nets and 258,714 segments as the routing stage's).
4a9cf27 and 83ec8f6 give each driver that repair_design leaves over its capacitance limit a buffer beside it (insert_buffer, which crashed with signal 11 unless given the names), repair setup to a margin of 0.3 ns, and extract under the stage's own name.
The second run, from the routing stage's refused database again::

    repair_design: 23 buffers in 47 nets; buffers beside u_result.init_mask_q[41] and [28]
    repair_timing: 16 cells resized, 13 pin swaps, WNS +0.278 ns on estimates (the base's own +0.156 ns paths included, since they lie under the margin)
    eco_repair: added 25 resized 15 moved 0 removed 0, 119 nets to route

It routed clean, with no antenna left after two rounds, and the stage accepted the database (the electrical misses were gone), but setup at slow still failed once routed::

    cells_added                        25
    cells_resized                      15
    nets_rerouted                     119
    setup_wns_slow                 -0.161
    mask_slack_slow                 1.880
    hold_wns_fast                   0.023
    electrical                          0

The final stage, whose report of the 100 worst paths stopped on a path end that gave no cell (2a56982, 04fc359 mend it), then gave the same figures: setup -0.161 ns (TNS -0.161 ns) on one endpoint, hold +0.023 / +0.043 / +0.084 ns at fast, typical and slow, mask update path +1.880 ns.

The failing path is the flag's (runs/020-eco-b-flag-path.txt): from u_engine.u_assign.foreground_error_q[158] through the compare and the 3x3 majority to ``mask_d`` at 7.767 ns (the mask update path itself), then six new gates of the compare and 64-bit reduction, 2.43 ns at slow: o21ai_1, a22oi_1, nand4_1, nor4_2, nand4_1 and nor4_2, with transitions of 0.3 to 0.5 ns, and 0.459 ns of setup time at the scan flop for its 0.438 ns input transition.
The flag flop is clocked 0.306 ns before the launching register, as the plan expected.
The plan budgeted 1.3 ns for the compare and reduction; the netlist that synthesis gave and the patch copied takes 2.4 ns, and repair_timing did not find the moves (RSZ-0062, and RSZ-0075 on the error compare's driver).
ECO B is not signed off in this run.

Release runs
------------

``signoff run signoff/NAME.toml --release`` on run 020's databases, each with its own output folder, both at once on 6 cores each::

    SIGNOFF PASS bbe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bbe_eco_a: 31 passed; not applicable: rebuilt, levels, faults

ECO B had no release run, since it is not signed off.

ECO B's sign-off run (``signoff run signoff/bbe_eco_b.toml -j 8 --record``, on the database of the second repair run), whose DRC took 37 minutes::

    FAIL  electrical   18 of 19 items passed, 138 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: apb_addr[3], apb_wdata[2]
    FAIL  slack        38 of 39 items passed, 141 s
            fail setup/func/slow_1p08V_125C: -0.16118 ns (at least 0), u_engine.u_assign.foreground_error_q[158]$_DFF_P_/Q to spare_mask_flop_3/D; 1 of 14443 endpoints miss, by 0.1612 ns in all
    PASS  equiv, rtl, gatesim, crossings, structure, frozen, lvs, antenna, routing, drc, goals (eco_cells 275: 272 added, 3 moved), power, ir, bench, coverage, mutants and the rest
    SIGNOFF FAIL bbe_eco_b (not signed off): 28 passed; failed: slack, electrical; not applicable: rebuilt, levels, faults, record

Both misses stand in signoff/pending. The two APB inputs reach new cells of the CTRL write and read-back of bit 2 straight from their port nets (eco_edits.tcl connects eco_b_cell_399/A to apb_addr[3] and eco_b_cell_413/A0 to apb_wdata[2]), which carry the same values as the buffered nets that the patch should take.
