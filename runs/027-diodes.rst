Run 027: diodes at the SRAMs, the base rebuilt to its final GDS
===============================================================

Run 027 is a clean clone of 25c8235 (release 2.1) with an empty build folder (a link to a fresh folder under /var/cache), on a machine with no earlier build.
It was to rebuild the base with the diodes at the SRAMs (plan, Floorplan, Diodes at the SRAMs) and then sign off all three revisions.
It reached the base's final database, GDS and views, and the strict antenna check passed on that GDS; the base's sign-off did not reach its verdict within the session, and neither ECO was laid out, so no revision was signed off: release 2.1 (run 026) stays the last signed-off release.

How it ran
----------

1. ``make cts ROUTE_THREADS=8`` was started on the clone and stopped during placement, one minute in, to go only as far as the repair at global route; ``make grepair ROUTE_THREADS=8`` then ran every stage from synthesis.
   flow/diodes.tcl, the global-route stage's call to it, its Makefile input and the ``macro_diode`` setting were written into the clone's working tree while those stages ran, and committed on main as 1c3acaf with the same content.
   The stages up to the repair at global route hash the routing settings (the repair does), so they ran with the new setting; stage.py judges by content, and pulling 1c3acaf made no stage run again.
2. ``make flow ROUTE_THREADS=8`` at 1c3acaf ran the reports, the global-route stage (with the diodes), detailed routing and the repair on the routes.
   8fda6d4, 85686e7 and e223a2c (scripts/, doc/ and Makefile targets outside the flow) were pulled in during detailed routing; no flow stage's inputs changed.
3. The repair on the routes, the final stage, the GDS and the views ended at 18:06 UTC. scripts/antenna_strict.py then ran on build/bbe/6_final.gds (6 threads), and ``signoff run signoff/bbe.toml --out build/signoff/bbe -j 8`` was started by hand beside it; the session stopped with the sign-off's drc still running.

Stage times (stage log, seconds): placement 27, spares 3, resize 458, clock tree 162, repair at global route 137, global route 65, detailed routing 9,968 (eight threads, three antenna rounds) against 2,834 in run 026, extraction 19, repair on the routes 3,211 (against 1,304), then the final stage, GDS and views in about four minutes.

The global-route stage
----------------------

flow/diodes.tcl placed 1,042 sg13g2_antennanp cells: one in front of each SRAM input that a cell drives and one beside each cell input that an SRAM output drives.
Detailed placement moved them by at most 44.7 um.
A trial of the same procedure on the clock-tree database, before the stage ran, found 82 of the 1,042 diodes 20 to 45 um from the nearest pin of their net, most of them at u_line_v's pins (19 write-data inputs and 10 read-data loads), where the rows in front of the pin edge are full.

Global route (logs/groute.log): no overflow, 4,444,653 um of wire; setup +0.052 ns at slow, hold +0.090 ns at fast, mask update path +2.230 ns.
The repair at global route read -0.285 ns at slow on its estimate route (TNS -1.926 ns) and buffered 50 slow drivers on the mask update path, as in earlier runs.

Detailed routing
----------------

The first detailed route ended with no violation after seven iterations, but its fourth and fifth (guides-tiles iterations, from 94 and 32 violations) each took about 40 minutes, with one thread busy: a stack sample showed a single router worker initialising its costs from fixed shapes (FlexDRWorker::initMazeCost_fixedObj, then initMazeCost_connFig).
The violations that those iterations worked on were shorts on Metal5 between long nets that cross the macros (for example default_mask[46] and e1_wdata[45] over u_bank_w2, e0_wdata[62] over u_bank_w1) and spacing faults at the pin edges of u_line_m and u_bank_w2.
Why the router builds such large workers for them was not examined further; this OpenROAD has no option to leave the guides-tiles iterations out.

Antenna rounds: check_antennas found 62 nets after the first route, 4 after the first round and 3 after the second; after the third it lists one, u_regs.desc_drops[1] (reports/antenna_route.txt), whose gate pins include spare_control_3_flop_pclk_0/SCD.
The routed database holds 1,042 macro diodes, 110 diodes of the antenna rounds and the spares' 100, in 135,497 instances with fill.

The strict antenna check on the routing stage's database
--------------------------------------------------------

To see the diodes' effect before the final stage, the routing stage's database (12_route.odb, before the repair on the routes) was written as DEF by hand and streamed by flow/gds.py into a folder outside the build, and scripts/antenna_strict.py ran on that GDS (4 threads, 21 minutes).
This GDS is not a hand-off view: the repair on the routes, the final stage's grid mend and its fill were not in it.

::

    INFO antenna strict: 27 rules read from .../antenna_strict.lyrdb, 52 results
    40 results that may stand: cumulative metal ratios of 200 to 202, on the gates of four cells
       (near (2031, 352), (1681, 12), (2629, 12) and (2437, 243) um), none of them inside a macro
    12 results over: ratio 339, Ant.b on Metal2 to TopMetal2, on the two gate polygons at (150.1, 751.6)
       and (151.0, 753.0) um, which are spare_control_3_flop_pclk_0's scan input on u_regs.desc_drops[1]
    FAIL antenna strict: 12 results over the allowance

No gate inside an SRAM is among the results, and the three address nets that release 2.1's GDS broke (u_bank_w3 A_ADDR[5], u_bank_w0 A_ADDR[4] and A_ADDR[0]) are not listed.
The one net over the limit is the net that OpenROAD's own check still lists after the routing stage; the repair on the routes mended it (below).

The final database
------------------

The repair on the routed database (reports/postroute_summary.txt): setup at slow +0.063 to +0.061 ns, hold at fast +0.016 to +0.012 ns, mask update path +2.507 ns, 11 electrical misses to 0; 163 cells added, 1 resized, 320 nets rerouted, and its own antenna rounds ended with no net over the rule in check_antennas.
The final stage (reports/final_summary.txt): 35,502 cells, 881,889 um2, setup +0.062 ns at slow, hold +0.012 / +0.030 / +0.068 ns at fast / typical / slow (the worst hold endpoint at each corner an SRAM input), mask update path +2.507 ns.
These are the flow's figures, not sign-off's; against run 026 hold at fast is 27 ps thinner.

The strict antenna check on build/bbe/6_final.gds (24 minutes beside the sign-off)::

    INFO antenna strict: 27 rules read from .../antenna_strict.lyrdb, 40 results
    PASS antenna strict: no result of Ant.b to Ant.f over the allowance on .../bbe/6_final.gds

runs/027-routed.png is the routed base with its clock wiring.

The 40 results that stand are cumulative metal ratios of 200 to 202 on the same four cells' gates as on the routing stage's GDS, none inside a macro; u_regs.desc_drops[1] is no longer listed.

The base's sign-off, started by hand without the project's checks, had passed 27 checks when the session stopped (lock, design, size, structure, placement, antenna, bench, crossings, grid, equiv, parasitics, electrical, slack, corners, coverage, exceptions, clocks, constrained, sdc, macros, gatesim, power, routing, mutants, rtl, ir, lvs), with drc and the checks after it not ended. It gave no verdict, and its figures are not recorded.

What is left
------------

- The base's sign-off verdict (drc not ended), both ECO layouts on this base and their sign-offs, each with the strict antenna check on its final GDS (make signoff runs it beside the sign-off command).
- scripts/check_floorplan.py with --base was run only on the fault cases of scripts/check_floorplan_faults.py (on this run's clock-tree database), not on an ECO B final database.
- Detailed routing took three and a half times as long as in run 026; the guides-tiles iterations on long macro-crossing nets are the cause found, not a remedy.
