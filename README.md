# Feale-BBE

Feale-BBE is the boundary-block estimator of a 1080p120 frame-rate converter.
For each 8x8 block that the motion estimator flags as straddling a motion edge, it returns a foreground vector, a background vector and a 64-bit pixel mask for the occlusion interpolator.
It is one flat block, bbe (top module `bbe_top`), in IHP SG13G2 with eight single-port SRAMs, clocked at 135 MHz, with an APB register file on an asynchronous 50 MHz clock.

![Routed layout, run 004](runs/004-routed.png)

The picture shows the routed design of run 004: the standing SRAMs in facing pairs around the control, even-line, pass, odd-line and result bays, from west to east, with the window and estimator pins on the north edge and the output pins on the south edge.

## Status

The RTL and the outline are frozen at e04ba4b (plan, RTL freeze).
The design has been taken once through every stage to GDS (run 004), and the first full sign-off run on it ended SIGNOFF FAIL: its misses now stand in signoff/pending, and the flow carries fixes for their causes (run 005), whose routing has not finished.
Nothing is signed off.

| target | specification | measured | commit, run |
|---|---|---|---|
| cycles per block, sustained | at most 160 | 124 | e04ba4b, bench `test=workload` |
| latency, last window beat to result, three passes | at most 170 cycles | 131 | e04ba4b, bench `test=workload` |
| clk setup at slow, func mode, OCV, routed | slack at least 0 | -2.943 ns, 1,060 endpoints (missed) | 436ac91, run 004 sign-off |
| clk setup at slow, placed | within 5% of the period (-0.37 ns) | +0.025 ns, TNS 0, with extracted wire figures | run 008 (make ci stages) |
| mask update path setup at slow | at least 2 ns | +2.236 ns placed (run 008); +0.947 ns routed in run 004, before this fix (missed) | run 008, 436ac91 |
| hold at fast / slow, routed | slack at least 0 | -0.027 ns (7 scan paths) / +0.139 ns | 436ac91, run 004 sign-off |
| SRAM input hold at slow / fast | slack at least 0 | +0.189 / +0.146 ns | 436ac91, run 004 |
| port registers from the mean clock arrival | within 500 ps | +293 ps slow, +199 ps fast | 436ac91, run 004 sign-off |
| outline | 4:1 at 46% | die 3,361.68 x 840.42 um, core 217 rows, 46.22% at start | e04ba4b, frozen |
| DRC, LVS, router markers | none | none | 436ac91, run 004 sign-off |
| antenna | none | 263 nets (missed) | 436ac91, run 004 sign-off |
| slew, capacitance, fanout | Liberty limits | 1,916 slew and 674 capacitance misses, one fanout of 16 (missed) | 436ac91, run 004 sign-off |
| equivalence, gate-level simulation, crossings, power, IR drop | pass | not run: the final netlist could not be read (net and tie cell of one name) | 436ac91, run 004 sign-off |
| cells | about 31,000 (statement of work) | 22,985 at synthesis (LANES = 16), 31,707 routed | 436ac91, run 004 |
| scan | 8 chains on clk, 1 on pclk | 8 x 826 and 1 x 323 flops; every chain shifts its length in simulation once the clashing tie-net names are renamed in a copy; the netlist as written does not compile (missed, fixed in run 005) | 436ac91, run 006 |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 16 of 20, survivors listed below | e04ba4b, `signoff --only mutants` |
| coverage | 90% of lines and branches | lines 99.7%, branches 99.4% | e04ba4b, `signoff --only coverage` |

Open items:
- Timing closure: setup at slow after routing, the mask update path's 2 ns after routing (met at placement since run 008, not yet rerun to routing), hold on seven scan paths, slew and capacitance on the long crossings, antennas, and the checks that need a readable final netlist. Run 005 addresses each cause; the next full sign-off run decides them.
- The clock trees are the tree builder's, not yet the planned single run to the pass bay with a split trunk and matched bay subtrees; the port registers are within the 500 ps all the same.
- About 260 nets cross every macro on Metal5 (the default mask round trip, the descriptor head and the candidate vectors), which fills the tracks over the macros.
- The specification's locked planned size is 62,000 cells, twice the statement of work's 31,000, while the design measures about 23,000. The sign-off size check bounds only from above, so it passes. The item is listed in signoff/pending.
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
| scripts/ | the project's own checks on the placed design |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | plan (specification), interface, design review |
| runs/ | records of the runs that decided something |

## Tools

The project needs Yosys (with read_slang), OpenROAD, Verilator, Python 3, the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, and the `signoff` command, which is the project's sign-off.
Only SIGNOFF PASS from `signoff run signoff/bbe.toml` counts as signed off.

## Commands

The test command, which CI runs:

    make ci

It runs the model's self-test, `signoff run signoff/bbe.toml --only lock,design,bench,coverage,mutants`, then the flow through global placement and repair (`make report image`), sign-off's early checks on the placed database and `scripts/check_floorplan.py`.

`make gds` builds the routed database and GDS in `build/bbe` (about 45 minutes), and `make signoff` builds them and runs the whole sign-off and the project's checks (scan shift, four-state reset simulation, port-register clock skew). Other targets: `make synth`, `make place`, `make report` (placed timing in `build/bbe/reports/`), `make image`. `THREADS` sets the thread count (4 by default; routing uses 8).
