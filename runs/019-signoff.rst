Run 019: the base from a clean clone, repair on the routed database, sign-off
==========================================================================

Run 019 is ``make signoff THREADS=4 ROUTE_THREADS=6 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--record`` in a clean clone of 5315434 with an empty build folder.
While it was routing, run 018 showed that the repair stage counted antenna diodes into fan-out, which sign-off does not, so the clone was moved to dccfda6 before its repair stage started.
That commit changed only flow/postroute.tcl, so every stage before repair ran on the same inputs at both commits.
Its routed database is bit for bit the one of run 018 (same MD5 for 11_groute.odb and 12_route.odb), and its final database the one that run 018's accepted repair gave.

Stage times
-----------

=====================  ==========
stage                  wall time
=====================  ==========
synthesis              35 s
placement and repair   6.2 min
clock tree             2.0 min
repair at global route 1.2 min
global route           41 s
detailed route         53.0 min
repair on the routes   27.8 min
final, GDS, views      3.7 min
sign-off               31.5 min
=====================  ==========

The flow took 95 minutes from an empty build folder to the views, against about three hours for run 012.

Repair on the routed database
-----------------------------

::

    figure                     before      after
    setup_wns_slow             -0.291      0.156
    setup_tns_slow             -0.718      0.000
    hold_wns_fast               0.030      0.022
    hold_wns_typical            0.052      0.042
    hold_wns_slow               0.093      0.082
    mask_slack_slow             2.400      2.399
    electrical_violations          13          0
    cells_added                   258
    nets_rerouted                 530

Sign-off
--------

The first sign-off run ended SIGNOFF FAIL only because signoff/pending still held run 012's rows, which had nothing left under them::

    FAIL  slack        39 of 41 items passed, 272 s
            fail pending/setup/*: nothing fails under the pending row bbe:slack:setup/*: remove the row
            fail pending/hold/*: nothing fails under the pending row bbe:slack:hold/*: remove the row

With the rows removed (d2a2675), ``make signoff`` ran again in the same clone, found every stage up to date and ran sign-off and the project's checks::

    PASS  drc          3 of 3 items passed, 1865 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_cycles_per_block=124 bench_latency_cycles=131 synth_cells=22505 die_area_um2=2.8252e+06 core_area_um2=2.7407e+06 cell_area_um2=8.7408e+05 wire_length_um=3.7535e+06 power_mw=68.105 period_ns=7.407 setup_slack_ns=0.15637 hold_slack_ns=0.021514 timed_endpoints=31101 exceptions=10 excepted_endpoints=2618 max_delays_ns=7.407
    SIGNOFF PASS bbe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Scan shift through all 9 chains, the four-state reset simulation, the floorplan and scan checks (40 items) and the port-register skew check pass on the final database; runs/signoff.csv was written by this run with --record.
The SRAM input pins were read from sign-off's timing tables in both modes (runs/019-sram-pins.txt, by scripts/sram_pins.py): the worst hold is +0.022 ns at fast on u_bank_w2's data input 59, addresses +0.164 ns and enables +0.445 ns.

The flow's final stage and sign-off agree on the 20 worst endpoints of each check (scripts/correlation.py, in ns)::

    max at slow: endpoint                                                                   flow sign-off    diff
                  u_engine.u_accumulator.inside_pair_q[0][7]$_DFF_P_/D                      0.156    0.156  +0.000
                  u_engine.u_accumulator.inside_pair_q[0][8]$_DFF_P_/D                      0.161    0.161  -0.000
                  u_engine.u_accumulator.inside_pair_q[0][6]$_DFF_P_/D                      0.295    0.295  +0.000
                  u_engine.u_accumulator.inside_pair_q[1][25]$_DFF_P_/D                     0.341    0.341  -0.000
                  u_engine.u_accumulator.inside_pair_q[1][26]$_DFF_P_/D                     0.398    0.398  +0.000
    min at fast: endpoint                                                                   flow sign-off    diff
                  u_bank_w2.u_sram/A_DIN[59]                                                0.021    0.022  -0.000
                  u_engine.u_assign.mask_q[55]$_DFF_P_/SCD                                  0.057    0.057  -0.000
                  u_bank_w0.u_sram/A_DIN[49]                                                0.069    0.069  -0.000
                  u_bank_w0.u_sram/A_DIN[55]                                                0.082    0.082  +0.000
                  u_bank_w0.u_sram/A_DIN[57]                                                0.088    0.088  -0.000
    min at typical: endpoint                                                                   flow sign-off    diff
                  u_bank_w2.u_sram/A_DIN[59]                                                0.042    0.042  -0.000
                  u_bank_w0.u_sram/A_DIN[49]                                                0.106    0.106  -0.000
                  u_bank_w0.u_sram/A_DIN[55]                                                0.113    0.113  -0.000
                  u_bank_w0.u_sram/A_DIN[57]                                                0.124    0.124  +0.000
                  u_engine.u_assign.mask_q[55]$_DFF_P_/SCD                                  0.130    0.130  +0.000
        ...
    largest difference 0.000 ns over 3 checks and corners

Misses by class, run 012 against run 019:

======================  ====================================================  ==============
class                   run 012                                               run 019
======================  ====================================================  ==============
setup                   5 endpoints, -0.071 ns                                none, +0.156 ns
hold                    3 SRAM data inputs, -0.036 ns at fast                 none, +0.022 ns
electrical              13 slew and 32 capacitance misses at slow, and more    none
                        at typical and fast
mask update path        +2.289 ns                                             +2.399 ns
======================  ====================================================  ==============

Release run
-----------

``signoff run signoff/bbe.toml --release`` on the same database (its own output folder)::

    SIGNOFF PASS bbe: 30 passed; not applicable: frozen, rebuilt, levels, faults
