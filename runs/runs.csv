run,RTL commit,stage reached,WNS slow (ns),TNS slow (ns),hold WNS fast (ns),overflow,DRC,cell area (um2),record
001,1baf730,grid,,,,,,624785,001-grid-islands.rst
002,1baf730,placed (fenced bays; no setup margin),-0.188,-0.796,-0.268,,,654715,002-placement-bays.rst
003,1baf730,placed,+0.006,0,-0.269,,,663669,003-placement-timing.rst
003b,e04ba4b,"placed (frozen RTL; wire estimates from the LEF, half the extracted capacitance per run 005)",+0.533,0,-0.248,,,680378,commit message of e04ba4b
004,e04ba4b,"routed, GDS, full sign-off (FAIL)",-2.943,-660.7,-0.027,4,0,806650,004-clock-tree-routing.rst
005,e04ba4b,"global route (detailed route not finished)",-0.444 (global-route estimate),-8.519,-0.022 (slow -0.123),5,,831302,005-parasitics-antennas.rst
006,e04ba4b,"project checks (scan shift, four-state, port-register skew) on the placed and clock-tree databases",,,,,,,006-project-checks.rst
007,e04ba4b,"placed by make ci on a clean clone of f6fa68a (run 005 flow, extracted wire figures)",+0.043,0,-0.203,,,698729,this table
008,e04ba4b,"placed, mask update path tightened for repair (make ci stages on the clean clone)",+0.025,0,-0.203,,,698927,008-mask-path.rst
009,e04ba4b,"routed, GDS, full sign-off FAIL on stale pending rows (stock clock trees, repair at global route)",+0.001 (sign-off),0,-0.116 (sign-off),4,0,876829,009-global-route-repair.rst
010,e04ba4b,"global route (planned clock trunk, hold margin 0.15 ns; detailed route stopped)",+0.063 (global-route estimate),0,+0.127,10,,,010-clock-trunk.rst
010b,e04ba4b,"global route (trunk, hold margin 0.1 ns; detailed route stopped)",+0.061 (global-route estimate),0,+0.079,10,,832654,010-clock-trunk.rst
011,e04ba4b,"global route (trunk, slow mask path drivers buffered; detailed route stopped)",+0.070 (global-route estimate),0,+0.083,9,,833739,012-mask-path.rst
012,e04ba4b,"routed, GDS, full sign-off OPEN (trunk, mask drivers, mask branch 0.3 ns late; flow of 5121cb7)",-0.071 (sign-off),-0.171,-0.036 (sign-off),17,0,834250,012-mask-path.rst
013,e04ba4b,"timing repair trial on run 009's routed database (not used)",+0.104,0,-0.065,,0,,013-eco-trial.rst
015,e04ba4b,"detailed route, stopped in the first antenna round (adjustments 0.65/0.5/0.15/0.15, buf_1 allowed)",-0.518 (global-route estimate),,,,,,015-layer-adjustments.rst
016,e04ba4b,"detailed route, lost when the machine stopped (adjustments 0.65/0.5/0.15/0.15, flow of ed4331d)",-1.199 (global-route estimate),,,14,,,015-layer-adjustments.rst
017,e04ba4b,"routed; repair on the routed database refused (adjustments 0.3/0.2/0/0, clean clone of 3b27f5c)",-0.012 (flow; scaled extraction),-0.012,+0.062,4,0,,017-route-time.rst
018,e04ba4b,"routed; repair on the routed database refused twice on diode fan-out (adjustments 0.5/0.35/0/0, clean clone of 2e6c414)",+0.156 (flow; scaled extraction),0,+0.022,0,0,,017-route-time.rst
019,e04ba4b,"routed, GDS, views, full sign-off PASS (clean clone of 5315434, repair stage on at dccfda6)",+0.156 (sign-off),0,+0.022 (sign-off),0,0,874078,019-signoff.rst
020,e04ba4b,"base bit for bit run 019 and ECO A signed off and released; ECO B routed but SIGNOFF FAIL on its flag path (clean clone of f8d97d1)",+0.156 (sign-off; ECO B -0.161),0,+0.022 (sign-off),0,0,874078,020-release.rst
021,e04ba4b,"base and ECO A bit for bit run 020; ECO B with quarter flags signed off; all three released (clean clone of b282b59, make signoff at c01ca10 and ab2ded1)",+0.156 (sign-off; ECO B +0.225),0,+0.022 (sign-off),0,0,874078,021-release.rst
022,e04ba4b,"trial base with spare groups (clean clone of c50de1c), make flow; ECO A metal-only accepted, ECO B metal-only refused at -3.649 (quarters) and estimated -2.004 (columns); build lost with its machine",+0.224 (flow; scaled extraction),0,+0.060,,,,024-spares.rst
023,e04ba4b,"clean clone of baa4549, make flow reached the views; results lost with its machine before they were read",,,,,,,
024,e04ba4b,"base with spare groups rebuilt (clean clone of 9d42522), make signoff stopped at hand-in before any verdict, sign-off electrical failing on u_bank_w1 A_DOUT[46] 64.04 fF at slow; spare congestion rule fails on spare_compare_14",+0.193 (flow; scaled extraction),0,+0.016 (flow),,,891295,024-spares.rst
025,e04ba4b,"base with spare groups rebuilt, ECO A metal-only, ECO B all-layer, from a clean clone of e73caf0 by one make signoff (291 min); SIGNOFF PASS bbe, bbe_eco_a and bbe_eco_b and their release runs, tagged v2.0; project floorplan check fails spare congestion on the final databases (0.79) and spare counts on ECO B",+0.141 (sign-off; ECO A +0.141; ECO B +0.131),0,+0.080 (sign-off),0,0,893550,025-release.rst
026,9eef236,"mended loader; base with spare groups rebuilt, ECO A metal-only, ECO B all-layer with the first-mask stand-in, from a clean clone of 9eef236 brought to ce267eb (227 min with two mends); SIGNOFF PASS bbe, bbe_eco_a and bbe_eco_b and their release runs, tagged v2.1; project floorplan check fails spare counts on ECO B",+0.112 (sign-off; ECO A +0.112; ECO B +0.109),0,+0.039 (sign-off),0,0,876567,026-release.rst
027,9eef236,"base rebuilt with 1,042 diodes at the SRAMs from a clean clone of 25c8235 brought to 1c3acaf, to its final GDS and views (detailed routing 9,968 s); strict antenna check passes on the GDS; base sign-off started, no verdict in the session; ECOs not laid out; not signed off",+0.062 (flow),0,+0.012 (flow),0,,881889,027-diodes.rst
028,9eef236,"clean clone of 9c13391 on run 027's build folder (base with diodes at the SRAMs, every base stage up to date), make signoff laid out ECO A metal-only and ECO B all-layer and exited 0 in 160 min; SIGNOFF PASS bbe, bbe_eco_a and bbe_eco_b and their release runs, tagged v2.2; strict antenna check and project floorplan check pass on all three",+0.059 (sign-off; ECO A +0.059; ECO B +0.060),0,+0.012 (sign-off),0,0,881889,028-release.rst
