# Feale-BBE

Feale-BBE is the boundary-block estimator of a 1080p120 frame-rate converter.
For each 8x8 block that the motion estimator flags as straddling a motion edge, it returns a foreground vector, a background vector and a 64-bit pixel mask for the occlusion interpolator.
It is one flat block, bbe (top module `bbe_top`), in IHP SG13G2 with eight single-port SRAMs, clocked at 135 MHz, with an APB register file on an asynchronous 50 MHz clock.

![Routed layout with its clock wiring, run 019](runs/019-routed.png)

The picture shows the routed design of run 019 with its clock wiring: the standing SRAMs in facing pairs around the control, even-line, pass, odd-line and result bays, from west to east, and the clock trunk at mid-height, which runs from the west pin to the pass bay and back out to every bay over the macros on Metal5.
Signal wires and the supply grid are left out; the global-route congestion map is runs/019-congestion.png.

## Status

The RTL and the outline are frozen at e04ba4b (plan, RTL freeze).
Run 019 built the base from a clean clone of 5315434 with an empty build folder, and the repair stage and everything after it ran at dccfda6, which changed only that stage's fan-out count (runs/017-route-time.rst).
Its sign-off run gives `SIGNOFF PASS bbe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`, and the project's checks (scan shift, four-state reset, floorplan and scan, port-register skew, SRAM pins, correlation) pass on its final database (runs/019-signoff.rst). The base is signed off.
ECO A was laid out on this base's final database by `make eco-a-layout` (64 cells added, none moved, clock tree, ports, pins and outline unchanged) and its sign-off run with --record gives `SIGNOFF PASS bbe_eco_a: 30 passed; not applicable: rebuilt, levels, faults, record` (an earlier run without a row in runs/signoff.csv failed only on record). ECO A is signed off; its release run (--release) was not run. ECO B is not signed off: its routing of the changed nets had not converged (12 router violations left, still in the detailed router's later iterations) when this commit was made, so it has no routed database and no sign-off run.

| target | specification | base, run 019 | ECO A | ECO B | commit, run |
|---|---|---|---|---|---|
| cycles per block, sustained | at most 160 | 124 | 124 | 124 (bit 2 clear), 117.3 (set) | e04ba4b and eco/, bench `test=workload`, `test=exit` |
| latency, last window beat to result | at most 170 cycles | 131 | 131 | 131 (clear), 137 worst and 98.0 mean (set) | same |
| clk setup at slow, func and shift modes, OCV, routed | slack at least 0 | +0.156 ns | +0.153 ns | not routed | sign-off of each revision |
| hold at fast / typical / slow, routed | slack at least 0 | +0.022 / +0.042 / +0.082 ns | +0.022 / +0.042 / +0.082 ns | not routed | sign-off |
| mask update path setup at slow | at least 2 ns | +2.399 ns | +2.381 ns | not routed | final stage on sign-off's corner parasitics |
| SRAM input pins, hold at fast and typical, both modes | slack at least 0 | +0.022 ns (u_bank_w2 A_DIN[59]) at fast, addresses +0.164, enables +0.445 | met (sign-off slack) | not routed | `scripts/sram_pins.py` on sign-off's tables |
| port registers from the mean clock arrival | within 500 ps | -0.142 ns slow, +0.074 ns fast (clk); +0.029, +0.018 ns (pclk) | clock tree untouched | clock tree untouched | `scripts/clock_skew.py` |
| clock slew | at most 150 ps at typical | met | met | met | sign-off |
| slew, capacitance, fanout | Liberty limits | no miss at any corner | no miss | not routed | sign-off |
| DRC, LVS, antenna, router markers | none | none | none | not routed | sign-off |
| equivalence with the netlist and the RTL, gate-level simulation, crossings, structure | pass | pass | pass, against the patched RTL | not run | sign-off |
| power, static IR drop | IR drop at most 3% | 68.1 mW; 0.09% on VDD, 0.04% on VSS | 68.1 mW; 0.09% | not run | sign-off |
| cells added or moved by the ECO | at most 400 | | 64 added, 0 moved (257 cells of the old tie logic removed) | 181 added, 3 resized before routing | ECO stage, sign-off goal |
| outline | 4:1 at 46% | die 3,361.68 x 840.42 um; 874,078 um2 of cells routed | kept | kept | e04ba4b frozen |
| cells | at most 62,000 (specification's size ceiling) | 22,505 at synthesis, 33,867 routed | | | run 019 |
| scan | 8 chains on clk, 1 on pclk | 8 x 826 (one 827) and 1 x 323 flops; every chain shifts its length through the final netlist | | | `scripts/scan_shift.py` |
| control outputs after reset | never unknown | none unknown over 3 us of the final netlist in Icarus | | | `scripts/four_state.py` |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 16 of 20, survivors listed below | | | e04ba4b, `signoff --only mutants` |
| coverage | 90% of lines and branches | lines 99.7%, branches 99.4% | | | e04ba4b, `signoff --only coverage` |

The size check passes: the specification's 31,000 cells was a first estimate, which the plan corrects to about 23,000 (plan, Size and outline).

Worst paths of run 019 (sign-off's setup at slow and hold at fast, and the final stage's mask update path) are in runs/019-paths.txt.
The worst setup path runs from the engine sequencer's word select in the control bay to the accumulator in the pass bay, 1.4 mm, and the worst hold endpoint is an SRAM data input of u_bank_w2.

Open items:
- ECO B: the routing of its 482 changed nets on the base had 12 violations left and was still running; no routed database, no sign-off run. Before repair its flag path read -0.840 ns at slow, and repair added 181 cells.
- ECO A's views (`make views BUILD=build/eco_a VIEWS_AFTER=`) were not built, and its release run was not run.
- `make signoff` now builds both ECO revisions after the base; the whole run (base, both ECOs, three sign-off runs) has not been run in one piece from a clean checkout.
- About 260 nets cross every macro on Metal5 (the default mask round trip, the descriptor head and the candidate vectors), which fills the tracks over the macros; any global-route adjustment above Metal3 detours them (runs 015 and 016).
- Mutant survivors of the default draw (e04ba4b), none of which any port can show, so no test can catch them:
  - 93, the loader's pin-register relation bit stuck at 1: a window that the age rule will discard then waits for the engine's last 8 cycles, which moves win_ready by a few cycles but no result, order or count. The specification gives no cycle for the age decision.
  - 98 and 103, the vector line's read-capture enable: the line data is used only in the setup cycle after a block's start, and that capture happens with and without the mutant.
  - 110, the result unit's default-mask capture condition inverted: a new configuration copy would have to land in the one to three cycles between start and setup, and the free-running handshake between unrelated clocks decides when copies land.
- Two code points are unreachable and stay uncovered: the false arm of the tables-ready test in the engine sequencer (setup always arrives three cycles after start) and the default arm of its phase case.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-exact reference model and the case generator |
| tests/cases/ | stimulus and expected results written by the model |
| constraints/ | SDC for the func and shift modes |
| flow/ | the OpenROAD and Yosys stages and their settings |
| scripts/ | the project's own checks and reports (floorplan, scan shift, four-state reset, clock skew, congestion) |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | plan (specification), interface, design review |
| runs/ | records of the runs that decided something |

## Tools

The project needs Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout (its Python module), Python 3 with numpy, the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, and the `signoff` command, which is the project's sign-off.
Only SIGNOFF PASS from `signoff run signoff/bbe.toml` counts as signed off.

## Commands

The test command, which CI runs:

    make ci

It runs the model's self-test, `signoff run signoff/bbe.toml --only lock,design,bench,coverage,mutants`, then the flow through global placement and repair (`make report image`), sign-off's early checks on the placed database and `scripts/check_floorplan.py`.

`make gds` builds the routed database and GDS in `build/bbe` (95 minutes on 4 and 6 threads in run 019, half of it in detailed routing and a further 28 minutes in the repair on the routed database), and `make signoff` builds them and runs the whole sign-off and the project's checks (scan shift, four-state reset simulation, floorplan, port-register clock skew, correlation with sign-off; about 35 minutes more).
`make views` writes the hand-off views into `build/bbe/views` (a Liberty timing model and SPEF for each corner, the LEF abstract, netlist, GDS and an SDC for each mode), `make image-routed` the routed picture and `make congestion` the global-route congestion map.
`scripts/sram_pins.py` lists sign-off's worst setup and hold at the SRAM input pins by mode and corner, and `scripts/views_check.tcl` times the views alone.
Other targets: `make synth`, `make place`, `make report` (placed timing in `build/bbe/reports/`), `make image`.
`THREADS` sets the thread count (4 by default); the clock tree and routing stages use `ROUTE_THREADS` (6), and runs repeat exactly only at the same counts.
