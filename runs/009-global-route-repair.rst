Run 009: repair on the global routes
====================================

Run 005 met setup after the clock tree, on placement estimates, and then read -0.444 ns at its global route.
Nothing repaired after that point, so the misses would have reached sign-off.
The worst paths were the sequencer into the accumulator across two macros and the out_ready load enable, both longer once routed over the macros than the estimates assumed.

Fix
---

A new stage (grepair) routes globally with CUGR, repairs on those routes' parasitics (repair_design, setup with a 0.05 ns margin and the mask update path tightened to 5.0 ns, hold with a 0.15 ns margin), and legalizes.
The groute stage then routes again from the start, in a session of its own.
A second global route in the same session counted the first one's wires as used and stopped::

    Total wire overflow:   4357
    [ERROR GRT-0076] Net clk_regs does not have route guides.

The route stage is unchanged: detailed routing, then up to three rounds of diodes and routing while check_antennas finds violations.

Result
------

The clock trees are still the tree builder's (stock) in this run.

===================================  ==============  =================
slow corner, func mode               run 005         run 009
===================================  ==============  =================
setup at first global route (ns)     -0.444          -0.440
TNS at first global route (ns)       -8.519          -7.265
setup after repair, rerouted (ns)    not run         +0.056, TNS 0
hold at fast / slow, rerouted (ns)   not run         +0.091 / +0.028
mask update path, rerouted (ns)      not run         +2.091
CUGR wire overflow                   5               4
setup, routed and extracted (ns)     not reached     +0.104, TNS 0
hold at fast / slow, routed (ns)     not reached     -0.088 / -0.186
mask update path, routed (ns)        not reached     +1.982
cells (without fill)                 32,912          35,779
cell area (um2)                      831,302         876,829
===================================  ==============  =================

Routed figures are the flow's own extraction (final stage); sign-off's figures are in its record.

Routing took 109 minutes on 8 threads.
The first detailed route took 55 minutes, 28 of them in the fourth iteration, where one worker ran alone for most of the time (91 violations before it, 31 after).
It ended with no violations, and check_antennas then found 197 nets; three rounds of diodes (268, 4 and 1) left none.

What fails
----------

Hold after routing misses on SRAM data inputs only, at both corners::

    -0.186  u_loader.wdata_q[64]  ->  u_bank_w1.u_sram  (slow)
    -0.182  u_result.mask_wdata_q[61]  ->  u_line_m.u_sram  (slow)
    -0.088  u_loader.wdata_q[120]  ->  u_bank_w3.u_sram  (fast)

The tree builder delays the SRAM clock pins with chains of buffers to match its other sinks (A_CLK of u_bank_w1 arrives at 3.0 ns at slow, the loader's flops at 2.7 ns), and the SRAMs ask 0.92 ns of hold on their inputs at slow.
Repair left them at +0.15 ns on the first global routes, the second global route read +0.028 ns, and the final routes took another 0.2 ns.
The mask update path also ends 18 ps short of its 2 ns.
Run 010 replaces the stock trees with the planned trunk, which clocks the SRAMs ahead of their capture flops.

Sign-off
--------

The full sign-off run on run 009 (``signoff run signoff/bbe.toml``, 8 threads, 62 minutes of it in drc) ended SIGNOFF FAIL, only because pending rows written for run 004 no longer had anything under them.
Setup at slow was met by 1 ps on sign-off's own extraction (the flow's read +0.104 ns), and drc, lvs, antenna, parasitics, gate-level simulation, power (67.8 mW) and IR drop passed.
What still failed:

- slack: hold on 16 SRAM data inputs, -0.153 ns at slow, -0.116 ns at fast (above).
- electrical: 13 slew misses at slow, worst u_bank_w3.u_sram/A_ADDR[7] at 1.762 ns against 0.595 ns, driven by a mux2_1 whose inputs are both tied low; 35 capacitance misses at slow, worst u_result.g_133/X at 440 fF against 300 fF.
- clocks: 232 ps of clock slew at typical on 6 capture flops of u_bank_e1, against 150 ps.
- structure: apb_addr[1:0] unread (they are ignored by design, now listed as allowed), and scan_out[0] joined to the tie-low net of the SRAM test inputs, which kept the port's name after stitching (the final stage now renames it).
- equiv: 8 SRAM test inputs differ from the synthesized netlist, by the same short.
- crossings: the five clock and reset crossings were not yet listed (now in the sign-off configuration).
- rtl: 1,248 registers of the RTL had no twin by name in the netlist (all of u_engine.u_candidates slot_q, u_loader.wdata_q, the accumulator's pair and quad sums), and 1,268 registers downstream of them differed; equiv, which compares the final netlist with the synthesized one, passed for every register.
  Run 012, whose final stage renames the shorted net, passes rtl, so the short is the likely cause; run 009 was not repeated with the rename.
