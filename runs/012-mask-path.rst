Runs 011 and 012: the mask update path with the trunk
=====================================================

With the trunk (runs 010 and 010b) the mask update path read +1.762 and +1.805 ns at global route, short of the 2 ns that the ECOs need.
Its worst path in run 010 showed two causes::

     1    0.061    0.937    0.899    5.977 ^ u_engine.u_assign.g_1572/Y (sg13g2_o21ai_1)
     3    0.050    0.134    0.511    6.488 ^ fanout687/X (sg13g2_buf_4)
     ...
                   0.036    0.002    3.441 ^ u_engine.u_assign.foreground_error_q[119]$_DFF_P_/CLK
                   0.030    0.001   10.579 ^ u_engine.u_assign.mask_q[5]$_DFF_P_/CLK    (7.407 + 3.172)

- A pixel's tie gate, an o21ai_1 (the library has no stronger one), drove a 61 fF net to a distant fan-out buffer in 0.9 ns.
  Repair at global route stopped at -0.399 ns against its 5.0 ns target and left it.
- The winner registers' leaf arrived 0.27 ns after the mask register's.
  Both branches had been balanced to the same mean, but the winner registers hang 8 levels deep behind their clock gates and spread 0.33 ns about that mean.

Fixes
-----

- Run 011: after setup repair, the grepair stage walks the 64 worst mask update paths and places a buf_8 beside every driver whose stage takes more than 0.35 ns; the buffer takes over the driver's loads.
  It is built in the database, since insert_buffer stopped with a floating-point exception (signal 8) on global-route parasitics.
- Run 012: the mask register's clock branch is balanced 0.3 ns after the others (settings, clock late_branches).
  The mask register's own paths out had 1.4 ns to spare (worst into u_engine.u_accumulator.pass_mask_q), and its hold at fast 0.38 ns.

====================================  ===========  ===========  ===========
after the second global route, slow   run 010b     run 011      run 012
====================================  ===========  ===========  ===========
slow drivers buffered                 0            46           68
mask update path (ns)                 +1.805       +1.935       +2.245
setup (ns)                            +0.061       +0.070       +0.062
hold at fast / slow (ns)              +0.079 /     +0.083 /     +0.091 /
                                      +0.250       +0.250       +0.250
====================================  ===========  ===========  ===========

Run 011 was stopped in detailed routing once run 012 had reached its global route.

Routed (run 012)
----------------

Run 012 was routed and signed off; it is the design that the README reports.
Routing took 105 minutes on 6 threads, 40 of them in the fourth iteration of the first detailed route, where one worker ran alone (84 violations before it, 7 after).
The first detailed route ended with no violations; check_antennas then found 192 nets, and two rounds of diodes (262, then 6) left none.

=========================================  ==================  ==================
slow corner unless marked                  flow extraction     sign-off
=========================================  ==================  ==================
setup (ns)                                 +0.296, TNS 0       -0.071 on 5 endpoints
hold at fast (ns)                          -0.024 on 3         -0.036 on 3
hold at slow (ns)                          -0.013 on 3         met
mask update path (ns)                      +2.512              +2.289 (1)
port registers from their mean (ps)        not measured        +84 slow, +32 fast (2)
cells (without fill), area (um2)           33,162, 834,250     not measured
=========================================  ==================  ==================

(1) timed by the flow on sign-off's slow-corner SPEF. (2) scripts/clock_skew.py on sign-off's SPEF.

The flow times the routed design on the extraction rules' nominal capacitance, while sign-off raises it by 12% at slow (its note: "max and min RC are its capacitance times 1.12 and 0.88").
That accounts for the 0.37 ns between the two setup figures on the worst path, a 2.9 mm crossing from the descriptor head (u_desc.head_q[21], control bay) to u_result.flag_group_q in the result bay, driven through buf_1 fan-out buffers (runs/012-paths.txt).
The hold misses are three SRAM data inputs of u_bank_w2, fed by u_loader.wdata_q[60:63].
Both are left for the timing repair on the routed database (run 013), together with the slew and capacitance misses; the flow should also time its slow corner with the same 1.12 factor.

Sign-off
--------

The full sign-off run on run 012 (``signoff run signoff/bbe.toml -j 14 --record``, 40 minutes, 38 of them in drc) ended::

    SIGNOFF OPEN bbe (not signed off): 27 passed; open: slack, electrical

drc, lvs, antenna, routing, equiv, rtl, structure, crossings, gatesim, power (67.6 mW), IR drop (0.10% on VDD, 0.06% on VSS) and clocks passed.
The open items are the setup and hold misses above and the electrical misses: 13 slew and 32 capacitance misses at slow (4 and 10 at typical, 4 and 3 at fast), the worst the constant address bit 7 nets of u_bank_w3 and u_bank_w2 at 1.84 and 1.60 ns against 0.595 ns, driven by a mux2_1 whose inputs are both tied low, and u_result.g_133/X at 402 fF against 300 fF.
rtl passes here while it failed in run 009; the difference that touches it is the renamed scan_out[0] net.
Two earlier full runs on run 012 were stopped when a check showed a pending row with nothing under it (clocks passed, then rtl passed, both failing in run 009); the rows were removed and the run repeated.
The project's checks on the final database also passed: the scan shift through all 9 chains, the four-state reset simulation, the floorplan checks and the port-register skew.
