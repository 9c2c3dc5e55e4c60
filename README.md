# Feale-BBE

Feale-BBE is the boundary-block estimator of a 1080p120 frame-rate converter.
For each 8x8 block that the motion estimator flags as straddling a motion edge, it returns a foreground vector, a background vector and a 64-bit pixel mask for the occlusion interpolator.
It is one flat block, bbe (top module `bbe_top`), in IHP SG13G2 with eight single-port SRAMs, clocked at 135 MHz, with an APB register file on an asynchronous 50 MHz clock.

![Placed layout, run 003](runs/003-placement.png)

The picture shows the placed design (run 003): the standing SRAMs in facing pairs around the control, even-line, pass, odd-line and result bays, from west to east, with the window and estimator pins on the north edge and the output pins on the south edge.

## Status

The design is at the trial-netlist stage: full RTL with all eight macros, the testbench, constraints, and the flow through global placement.
Clock trees, routing, GDS and a full sign-off run have not been done, so nothing is signed off.

| target | specification | measured | commit, run |
|---|---|---|---|
| cycles per block, sustained | at most 160 | 124 | e04ba4b, bench `test=workload` |
| latency, last window beat to result, three passes | at most 170 cycles | 131 | e04ba4b, bench `test=workload` |
| clk setup at slow, func mode, OCV, placed | slack at least -0.37 ns at placement | +0.006 ns (TNS 0) | 1baf730, run 003 |
| mask update path setup at slow, placed | at least 2 ns | +2.544 ns | 1baf730, run 003 |
| hold at fast, placed | met after the clock tree | -0.269 ns (no hold repair yet) | 1baf730, run 003 |
| outline | 4:1 at 46% | die 3,361.68 x 840.42 um, core 217 rows, 46.07% at start, 47.48% placed | 1baf730, run 003 |
| cells | about 31,000 (statement of work) | 22,985 at synthesis (LANES = 16), 26,477 placed | 1baf730, run 003 |
| scan | 8 chains on clk, 1 on pclk | 8 x 816-817 flops on clk, 1 x 319 on pclk, stitched at placement | 1baf730, run 003 |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 16 of 20, survivors listed below | e04ba4b, `signoff --only mutants` |
| coverage | 90% of lines and branches | lines 99.7%, branches 99.4% | e04ba4b, `signoff --only coverage` |
| routing, DRC, LVS, IR drop, power, sign-off timing | all | not run | |

Open items:
- The clock trees, hold repair, routing, GDS and the full sign-off run are the next stage.
- The specification's locked planned size is 62,000 cells, twice the statement of work's 31,000, while the design measures about 23,000. The sign-off size check bounds only from above, so it passes. The limit is listed in signoff/pending for the owners of the specification.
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

It runs the model's self-test, `signoff run signoff/bbe.toml --only lock,design,bench,mutants`, then the flow through global placement (`make flow`, about 4 minutes with 4 threads), sign-off's early checks on the placed database and `scripts/check_floorplan.py`.

Other targets: `make synth`, `make place`, `make report` (placed timing in `build/bbe/reports/`), `make image`. `THREADS` sets the thread count (4 by default).
