# Feale-BBE

Feale-BBE is the boundary-block estimator of a 1080p120 frame-rate converter.
For each 8x8 block that the motion estimator flags as straddling a motion edge, it returns a foreground vector, a background vector and a 64-bit pixel mask for the occlusion interpolator.
It is one flat block, bbe (top module `bbe_top`), in IHP SG13G2 with eight single-port SRAMs, clocked at 135 MHz, with an APB register file on an asynchronous 50 MHz clock.

![Routed layout with its clock wiring, run 019](runs/019-routed.png)

The picture shows the routed design of run 019 with its clock wiring: the standing SRAMs in facing pairs around the control, even-line, pass, odd-line and result bays, from west to east, and the clock trunk at mid-height, which runs from the west pin to the pass bay and back out to every bay over the macros on Metal5.
Signal wires and the supply grid are left out; the global-route congestion map is runs/019-congestion.png.

## Status

Release 2.0 (spares for metal-only changes) is open and not signed off; the last signed-off release is v1.2, whose figures follow below.

- The base now holds 50 spare groups for metal-only changes: 982 gates, 58 scan flops (50 clk, 8 pclk), 100 antenna diodes and 100 free tie outputs, 1,606 cells (plan, Spares; runs/024-spares.rst). ![Congestion map of run 024 with the spare groups in magenta](runs/024-congestion.png)
- Run 024, a clean clone of 9d42522 with an empty build folder, ran `make signoff SIGNOFF_FLAGS=--record`. The base's stages took 152 minutes, and its final stage gave setup +0.193 ns at slow, hold +0.016 / +0.055 / +0.077 ns at fast / typical / slow, and the mask update path +2.430 ns (the flow's own timing, not sign-off's). The run was stopped at hand-in while the base's sign-off and the ECO layouts were running, so the rebuilt base, ECO A and ECO B have no sign-off verdict, no release run, no record in runs/signoff.csv and no v2.0 tag.
- ECO A is a metal-only change (its configuration keeps `base_layers`): in run 024 its patch tied 64 pins to 23 spare constant nets and added, moved, resized or removed no cell. On run 022's trial base the same form routed 42 nets in 10 minutes with setup +0.219 ns and the mask update path +2.487 ns (ECO stage's figures).
- ECO B is not metal-only: its metal-only form missed the flag path's setup at slow by 3.649 ns routed (quarter flags) and by 2.004 ns on the estimate before routing (column flags), on run 022's trial base. What limits it: spares 50 to 300 um from the bits they serve, drive-1 spare gates costing 0.5 to 1.4 ns each on that wire, and the extra far load on each majority output. Only two of the three attempts that the plan asks for were made. ECO B stays an all-layer change with the repair stage (eco/layout.mk: `ECO_METAL=a`, `ECO_REPAIR=b`), its configuration does not keep `base_layers`, and its compare is now split by pixel column (eight flag flops); in run 024 its patch added 177 gates and put its 13 registers on spare flops. `make eco-b-function` on 9d42522 passed (design, bench, coverage, mutants; early exit 117.3 cycles per block).
- Sign-off of run 024's base had reached 26 of its checks before the stop: 25 passed (among them slack, corners, equiv, rtl, routing, lvs, gatesim, power and ir) and electrical failed: at slow, with sign-off's 1.12 capacitance factor, u_bank_w1.u_sram/A_DOUT[46] drives 64.04 fF against 64 fF in both modes. DRC and the other checks had not finished, and there is no verdict line. The repair on the routed database times the slow corner without that factor, the open item that v1.2 already lists for long crossings.
- Open checks on run 024: scripts/check_floorplan.py fails its spare congestion rule on the global-route database (spare_compare_14 under a tile of 0.75, the rule's limit; 53 other checks pass), and the base's final stage lists two fanout misses against a limit of 8 (wire7432/X 14 loads, u_engine.u_assign.mask_q[39]/Q 9), which were not examined.

### Release 1.2 (run 021)

The RTL and the outline are frozen at e04ba4b (plan, RTL freeze).
Run 021 built the base and both ECO revisions from a clean clone with an empty build folder: `make flow` at b282b59, then `make signoff SIGNOFF_FLAGS=--record` at c01ca10, which found every base stage up to date, since c01ca10 changes no file that a base stage reads; ab2ded1 (signoff/pending emptied) was pulled in before ECO B's sign-off (runs/021-release.rst).
The base's databases are bit for bit run 019's (runs/019-signoff.rst), and ECO A's final database is bit for bit run 020's.
Sign-off verdicts of run 021; on each revision the project's checks (scan shift, four-state reset, floorplan and scan, port-register skew, correlation, SRAM pins) pass too:

    SIGNOFF PASS bbe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS bbe_eco_a: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS bbe_eco_b: 30 passed; not applicable: rebuilt, levels, faults, record

Release runs (`signoff run signoff/NAME.toml --release`) on the same databases:

    SIGNOFF PASS bbe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bbe_eco_a: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bbe_eco_b: 31 passed; not applicable: rebuilt, levels, faults

All three revisions of v1.2 are signed off and released, and signoff/pending is empty.
A second `make eco-a-layout eco-b-layout` in the clone found every stage up to date.
ECO B's compare registers each quarter of the mask in a spare flop of its own and takes the mask that a pass loads, where the plan's first form had one flag flop on ``mask_d == mask_q``, which missed setup by 0.161 ns in run 020 (plan, ECO B and Layout of the revisions).
The release is tagged v1.2 on the commit that records run 021. v1.1 (b282b59) held the base and ECO A with ECO B open, and v1.0 (e814c15) the same base and an earlier ECO A.

| target | specification | base | ECO A | ECO B | commit, run |
|---|---|---|---|---|---|
| cycles per block, sustained | at most 160 | 124 | 124 | 124 (bit 2 clear), 117.3 (set) | e04ba4b and eco/, bench `test=workload`, `test=exit` |
| latency, last window beat to result | at most 170 cycles | 131 | 131 | 131 (clear), 137 worst and 98.0 mean (set) | same |
| clk setup at slow, func and shift modes, OCV, routed | slack at least 0 | +0.156 ns | +0.149 ns | +0.225 ns (a flag flop) | run 021, sign-off of each revision |
| hold at fast / typical / slow, routed | slack at least 0 | +0.022 / +0.042 / +0.082 ns | +0.022 / +0.042 / +0.082 ns | +0.022 / +0.042 / +0.082 ns | run 021, sign-off (fast) and the final stage |
| mask update path setup at slow | at least 2 ns in the base, kept for the ECOs | +2.399 ns | +2.361 ns | +1.946 ns | run 021, final stage on sign-off's corner parasitics |
| SRAM input pins, hold at fast and typical, both modes | slack at least 0 | +0.022 ns (u_bank_w2 A_DIN[59]) at fast, addresses +0.164, enables +0.445 | the same | the same | run 021, `scripts/sram_pins.py` on sign-off's tables |
| port registers from the mean clock arrival | within 500 ps | -0.142 ns slow, +0.074 ns fast (clk); +0.029, +0.018 ns (pclk) | clock tree untouched (sign-off's frozen check) | clock tree untouched | `scripts/clock_skew.py` |
| clock slew | at most 150 ps at typical | met | met | met (sign-off) | sign-off |
| slew, capacitance, fanout | Liberty limits | no miss at any corner | no miss | no miss; every port reaches logic through its buffer | sign-off |
| DRC, LVS, antenna, router markers | none | none | none | none (sign-off) | sign-off |
| equivalence with the netlist and the RTL, gate-level simulation, crossings, structure | pass | pass | pass, against the patched RTL | pass, against the patched RTL (sign-off) | sign-off |
| power, static IR drop | IR drop at most 3% | 68.1 mW; 0.09% on VDD, 0.04% on VSS | 68.1 mW | 68.1 mW; 0.09% on VDD, 0.04% on VSS | sign-off |
| cells added or moved by the ECO | at most 400 | | 64 added, 0 moved (257 cells of the old tie logic removed) | 239 (sign-off's eco_cells: 237 added, 2 moved; 4 resized, 10 removed; its stages count 260 added with 23 antenna diodes) | run 021, sign-off goal eco_cells |
| outline, pins, pin order, clock tree | kept by the ECOs | die 3,361.68 x 840.42 um; 874,078 um2 of cells routed | kept | kept (sign-off's frozen check) | sign-off's frozen check |
| cells | at most 62,000 (specification's size ceiling) | 22,505 at synthesis, 33,867 routed | | | run 019 |
| scan | 8 chains on clk, 1 on pclk | 8 x 826 (one 827) and 1 x 323 flops; every chain shifts its length through the final netlist | the base's chains shift | the base's chains shift | `scripts/scan_shift.py` |
| control outputs after reset | never unknown | none unknown over 3 us of the final netlist in Icarus | none unknown | none unknown | `scripts/four_state.py` |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 16 of 20, survivors listed below | 100% and 80% on the patched RTL (sign-off) | 100% and 80% on the patched RTL (sign-off) | e04ba4b, `signoff --only mutants` |
| coverage | 90% of lines and branches | lines 99.7%, branches 99.4% | lines 99.7%, branches 99.4% (sign-off) | lines 99.7%, branches 99.4% (sign-off) | e04ba4b, `signoff --only coverage` |

The size check passes: the specification's 31,000 cells was a first estimate, which the plan corrects to about 23,000 (plan, Size and outline).

Worst paths of run 019 (sign-off's setup at slow and hold at fast, and the final stage's mask update path) are in runs/019-paths.txt; run 021's base is the same database. ECO B's worst setup path at slow, into a quarter flag flop, is in runs/021-eco-b-flag-path.txt.
The worst setup path runs from the engine sequencer's word select in the control bay to the accumulator in the pass bay, 1.4 mm, and the worst hold endpoint is an SRAM data input of u_bank_w2.

Open items (v1.2; the release 2.0 items are under Status):
- ECO B's repair stage repairs setup to a margin of 0.3 ns over the whole design, not only on the paths that the ECO changed, so in run 021 it also resized four cells and moved two buffers of the base on accumulator paths that had +0.156 ns. Sign-off counts the two moves among the 239 cells.
- ECO B's mask update path keeps +1.946 ns at slow, below the 2 ns that the base keeps for the ECOs, since each majority output now also drives a compare gate. That reserve exists for the ECOs; no later change is planned on this path.
- The release runs were made on run 021's databases. The commits after ab2ded1 change documents and run records only, so `make signoff` at the release commit would rerun no layout stage, only the sign-off runs themselves; that was not tried.
- About 260 nets cross every macro on Metal5 (the default mask round trip, the descriptor head and the candidate vectors), which fills the tracks over the macros; any global-route adjustment above Metal3 detours them (runs 015 and 016).
- ECO B's first form (one flag flop, run 020) took long router passes ("guides tiles", one of 20 minutes on 4 threads, with a worker of up to 10 GB); the current form routed in 26 minutes. Why those passes were so slow was not examined.
- In v1.2 the spare gates (about 200 beside the mask register and pass counter) serve neither ECO: ECO A needs only buffers, and ECO B's compare tree did not route on the abutted spare cluster (plan, Layout of the revisions). Nine of the twelve spare flops serve ECO B. The spare groups on main replace them (Status above).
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
Only SIGNOFF PASS from `signoff run signoff/NAME.toml` (bbe, bbe_eco_a, bbe_eco_b) counts as signed off.

## Commands

The test command, which CI runs:

    make ci

It runs the model's self-test, `signoff run signoff/bbe.toml --only lock,design,bench,coverage,mutants`, then the flow through global placement and repair (`make report image`), sign-off's early checks on the placed database and `scripts/check_floorplan.py`.

`make gds` builds the routed database and GDS in `build/bbe` (70 minutes to the views on 4 and 6 threads in run 021, 36 of them in detailed routing and 20 in the repair on the routed database).
`make eco-a-layout` and `make eco-b-layout` lay out each ECO revision on the base's final database, in `build/eco_a` and `build/eco_b`, up to its GDS and views (`make eco-a-bench`, `eco-a-function` and the ECO B targets run the patched bench and function checks).
`make signoff` builds the base, then signs it off while both ECOs are laid out side by side, and signs off each ECO when its layout is done; each sign-off is followed by the project's checks on that revision (scan shift, four-state reset simulation, floorplan, port-register clock skew, correlation with sign-off, SRAM pins). `make signoff-bbe_eco_b` (and so on) does one revision.
`make views` writes the hand-off views into `build/bbe/views` (a Liberty timing model and SPEF for each corner, the LEF abstract, netlist, GDS and an SDC for each mode), `make image-routed` the routed picture and `make congestion` the global-route congestion map with the spare groups outlined.
`scripts/sram_pins.py` lists sign-off's worst setup and hold at the SRAM input pins by mode and corner, and `scripts/views_check.tcl` times the views alone.
Other targets: `make synth`, `make place`, `make report` (placed timing in `build/bbe/reports/`), `make image`.
`THREADS` sets the thread count (4 by default); the clock tree and routing stages use `ROUTE_THREADS` (6), the ECO routing stages `ECO_THREADS` (4) and each sign-off `SIGNOFF_CORES` (8), and runs repeat exactly only at the same counts.
