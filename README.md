# Feale-BBE

Feale-BBE is the boundary-block estimator of a 1080p120 frame-rate converter.
For each 8x8 block that the motion estimator flags as straddling a motion edge, it returns a foreground vector, a background vector and a 64-bit pixel mask for the occlusion interpolator.
It is one flat block, bbe (top module `bbe_top`), in IHP SG13G2 with eight single-port SRAMs, clocked at 135 MHz, with an APB register file on an asynchronous 50 MHz clock.

![Routed layout with its clock wiring, run 012](runs/012-routed.png)

The picture shows the routed design of run 012 with its clock wiring: the standing SRAMs in facing pairs around the control, even-line, pass, odd-line and result bays, from west to east, and the clock trunk at mid-height, which runs from the west pin to the pass bay and back out to every bay over the macros on Metal5.
Signal wires and the supply grid are left out; the global-route congestion map is runs/012-congestion.png.

## Status

The RTL and the outline are frozen at e04ba4b (plan, RTL freeze).
The flow of 5121cb7 takes the design to GDS with the planned clock trunk and repair on the global routes (run 012), and the full sign-off run on it ends SIGNOFF OPEN (27 checks passed; slack and electrical open).
Nothing is signed off: setup misses by 71 ps on 5 endpoints and hold by 36 ps on 3, and slew and capacitance fail; each stands in signoff/pending with its figure and cause.
Sign-off figures below come from that run (`signoff run signoff/bbe.toml`, recorded in runs/signoff.csv), the bench figures from CI.

| target | specification | measured | commit, run |
|---|---|---|---|
| cycles per block, sustained | at most 160 | 124 | e04ba4b, bench `test=workload` |
| latency, last window beat to result, three passes | at most 170 cycles | 131 | e04ba4b, bench `test=workload` |
| clk setup at slow, func and shift modes, OCV, routed | slack at least 0 | -0.071 ns on 5 endpoints, the descriptor head into u_result (missed) | 5121cb7, run 012 sign-off |
| hold at fast / typical / slow, routed | slack at least 0 | -0.036 / -0.017 ns on 3 SRAM data inputs (missed) / met | 5121cb7, run 012 sign-off |
| mask update path setup at slow | at least 2 ns | +2.289 ns on sign-off's parasitics (+2.512 on the flow's) | 5121cb7, run 012 |
| port registers from the mean clock arrival | within 500 ps | +84 ps slow, +32 ps fast | 5121cb7, run 012, `scripts/clock_skew.py` |
| clk insertion delay at slow, all registers | (plan: matched bays) | 2.94 to 3.44 ns; port registers 3.06 to 3.17 ns; SRAM clock pins 0.40 to 0.83 ns ahead of the register mean | 5121cb7, run 012, `scripts/clock_skew.py` |
| clock slew | at most 150 ps at typical | met | 5121cb7, run 012 sign-off |
| outline | 4:1 at 46% | die 3,361.68 x 840.42 um, core 217 rows, 46.22% at start, 53.7% routed | e04ba4b frozen; run 012 |
| DRC, LVS, router markers | none | none | 5121cb7, run 012 sign-off |
| antenna | none | none | 5121cb7, run 012 sign-off |
| slew, capacitance, fanout | Liberty limits | 13 slew and 32 capacitance misses at slow (missed); worst the constant SRAM address bit 7 nets at 1.84 ns | 5121cb7, run 012 sign-off |
| equivalence with the synthesized netlist and with the RTL, gate-level simulation, crossings, structure | pass | pass | 5121cb7, run 012 sign-off |
| power, static IR drop | IR drop at most 3% | 67.6 mW; IR drop 0.10% on VDD and 0.06% on VSS, fed over all 200 TopMetal1 pin shapes of each net | 5121cb7, run 012 sign-off |
| cells | at most 62,000 (specification's size ceiling) | 22,985 at synthesis (LANES = 16), 33,162 routed without fill; the size check passes | e04ba4b; run 012 |
| scan | 8 chains on clk, 1 on pclk | 8 x 826 and 1 x 323 flops; every chain shifts its length through the final netlist | 5121cb7, run 012, `scripts/scan_shift.py` |
| control outputs after reset | never unknown | none unknown over 3 us of the final netlist in Icarus | 5121cb7, run 012, `scripts/four_state.py` |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 16 of 20, survivors listed below | e04ba4b, `signoff --only mutants` |
| coverage | 90% of lines and branches | lines 99.7%, branches 99.4% | e04ba4b, `signoff --only coverage` |

Open items:
- Timing closure on the routed database: the 5 setup endpoints (a 2.9 mm crossing that repair sized on nominal capacitance, while sign-off counts 12% more at slow), the 3 hold endpoints on u_bank_w2's data inputs, and the slew and capacitance misses. The timing repair on the routed database (`make eco`) routes its changes clean but has not yet produced a database without new antenna or hold misses (run 013).
- The constant address bit 7 of four SRAMs is driven by a mux2_1 whose inputs are both tied low, over long nets; repair does not count them.
- Detailed routing spends about 40 minutes in one worker of its fourth iteration (runs 009 and 012).
- About 260 nets cross every macro on Metal5 (the default mask round trip, the descriptor head and the candidate vectors), which fills the tracks over the macros.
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

`make gds` builds the routed database and GDS in `build/bbe` (about three hours, most of it in detailed routing and its antenna rounds), and `make signoff` builds them and runs the whole sign-off and the project's checks (scan shift, four-state reset simulation, port-register clock skew).
`make views` writes the hand-off views into `build/bbe/views` (a Liberty timing model for each corner, the LEF abstract and the functional SDC; netlist, DEF, SPEF and GDS are the final stage's), `make image-routed` the routed picture and `make congestion` the global-route congestion map.
`make eco` runs the timing repair on the routed database, which is still on trial (run 013).
Other targets: `make synth`, `make place`, `make report` (placed timing in `build/bbe/reports/`), `make image`.
`THREADS` sets the thread count (4 by default); the clock tree and routing stages use `ROUTE_THREADS` (6), and runs repeat exactly only at the same counts.
