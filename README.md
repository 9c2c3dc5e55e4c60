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
| cycles per block, sustained | at most 160 | 122 | 81a8a81, bench `test=workload` |
| latency, last window beat to result, three passes | at most 170 cycles | 129 | 81a8a81, bench `test=workload` |
| clk setup at slow, func mode, OCV, placed | slack at least -0.37 ns at placement | +0.006 ns (TNS 0) | 1baf730, run 003 |
| mask update path setup at slow, placed | at least 2 ns | +2.544 ns | 1baf730, run 003 |
| hold at fast, placed | met after the clock tree | -0.269 ns (no hold repair yet) | 1baf730, run 003 |
| outline | 4:1 at 46% | die 3,361.68 x 840.42 um, core 217 rows, 46.07% at start, 47.48% placed | 1baf730, run 003 |
| cells | about 31,000 (statement of work) | 22,985 at synthesis (LANES = 16), 26,477 placed | 1baf730, run 003 |
| scan | 8 chains on clk, 1 on pclk | 8 x 816-817 flops on clk, 1 x 319 on pclk, stitched at placement | 1baf730, run 003 |
| mutants | sign-off bars | passed (26 of 30 and 14 of 20 bars), 7 survivors listed below | 81a8a81, `signoff --only mutants` |
| routing, DRC, LVS, IR drop, power, sign-off timing | all | not run | |

Open items:
- The clock trees, hold repair, routing, GDS and the full sign-off run are the next stage.
- The specification's locked planned size is 62,000 cells, twice the statement of work's 31,000, while the design measures about 23,000. The sign-off size check bounds only from above, so it passes. The limit is listed in signoff/pending for the owners of the specification.
- Mutant survivors from the first run (numbers from that run): the one-sided check's bit 45 in the accumulator, two adder-tree bits in the 3x3 majority, a loader pin-register relation bit, the vector line's read-capture enable (two mutants), the default-mask capture enable in the result unit, and the selector's result load. Better tests for them are in progress.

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
