# Feale-BBE

Feale-BBE is the boundary-block estimator of a 1080p120 frame-rate converter.
For each 8x8 block that the motion estimator flags as straddling a motion edge, it returns a foreground vector, a background vector and a 64-bit pixel mask for the occlusion interpolator.
It is one flat block, bbe (top module `bbe_top`), in IHP SG13G2 with eight single-port SRAMs, clocked at 135 MHz, with an APB register file on an asynchronous 50 MHz clock.

![Routed layout with its clock wiring, run 025](runs/025-routed.png)

The picture shows the routed base of run 025 with its clock wiring: the standing SRAMs in facing pairs around the control, even-line, pass, odd-line and result bays, from west to east, and the clock trunk at mid-height, which runs from the west pin to the pass bay and back out to every bay over the macros on Metal5.
Signal wires and the supply grid are left out; the global-route congestion map with the spare groups in magenta is runs/025-congestion.png.

## Status

Release 2.0 comes from run 025, a clean clone of e73caf0 with an empty build folder, where one `make signoff SIGNOFF_FLAGS=--record` built the base with its spare groups and both ECO revisions and signed off each (runs/025-release.rst).
Sign-off verdicts of run 025:

    SIGNOFF PASS bbe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS bbe_eco_a: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS bbe_eco_b: 31 passed; not applicable: rebuilt, levels, record

Release runs (`signoff run signoff/NAME.toml --release --out build/signoff/NAME-release`) on the same databases:

    SIGNOFF PASS bbe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bbe_eco_a: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bbe_eco_b: 32 passed; not applicable: rebuilt, levels

All three revisions of release 2.0 are signed off and released, and signoff/pending is empty; the release is tagged v2.0 on the commit that records run 025. The project's floorplan check fails on the final databases (Open in release 2.0, below), and that is not a sign-off check.

- Spares for metal-only changes: 50 groups of 982 gates, 58 scan flops (50 clk, 8 pclk), 100 antenna diodes and 100 free tie outputs, 1,606 cells, in every bay (plan, Spares; runs/025-spares.txt). Each group's place is judged by the busiest tile under its whole width, and the worst global-route tile under a group is 0.72 (runs/025-check-floorplan.txt).
- ECO A is a metal-only change: its configuration keeps `base_layers`, and it ties 64 pins to 25 spare tie outputs (16 tielo, 9 tiehi) with no cell added, moved, resized or removed; 40 nets rerouted in 19 minutes.
- ECO B is an all-layer change: its metal-only form missed the flag path's setup at slow in both attempts that were made (run 022: -3.649 ns routed with quarter flags, -2.004 ns estimated before routing with column flags), limited by spares 50 to 300 um from the bits they serve, drive-1 spare gates on those wires and the far load on each majority output (plan, Metal-only form of ECO B). The plan asked for three attempts before this fallback; the third was not made. Its configuration does not keep `base_layers`. It puts its 13 registers on spare flops, adds 202 cells (177 gates of its patch, the rest antenna diodes and buffers of the routing stage), resizes 2 and removes 18; 401 nets rerouted in 51 minutes, and the repair stage had nothing to do.
- Flag path (ECO B's worst setup into its new registers) +0.265 ns at slow; mask update path +2.368 ns (base), +2.373 ns (ECO A), +2.031 ns (ECO B), each at slow in its final stage.
- `make signoff` took 291 minutes from the empty folder to the end of ECO B's sign-off and project checks (runs/025-release.rst); the base alone 173 minutes to its views, 117 of them in detailed routing. It exits with an error, since the project's floorplan check fails on each revision (below); the three sign-offs pass.

Open in release 2.0:
- The project's floorplan check (scripts/check_floorplan.py) fails on every revision's final database, so `make signoff` exits with an error although all three sign-offs pass; the other project checks (scan shift, four-state reset, port-register skew, correlation, SRAM pins) print no failure in the run, and each exits 0 on all three when run again on the same databases. Its spare congestion rule fails on all three: the worst tile under spare_compare_6 reads 0.79 and under spare_compare_12 0.76, over 0.75. The same rule reads 0.72 on the global-route database and 0.69 after detailed routing; the rise comes from the repair on the routes, which added 1,063 cells and gave its 2,125 rerouted nets guides three gcells wide on every layer, from which the rule reads demand. Whether the routed wires themselves leave room under those groups was not measured.
- On ECO B the same check also fails its spare counts: the ECO removed the tie cell that held each used spare flop's reset (10 tiehi in the pass and result bays) and upsized the spare flop of early_exit_copy to sdfrbpq_2. The counts rule compares every revision with the base's spare plan and does not know which spares a revision has used.
- ECO B's metal-only form: two of the three planned attempts made, both missing (above).
- Five hold buffers of the repair on the routes stand against spare cells (spare_compare_15, 14 and 12 among them), which the padding rule notes but does not judge after the clock tree.
- The base's final electrical report lists two fanouts over 8 that count antenna diodes (wire6619/X: 13 loads, 10 of them diodes; fanout6597/X: 10, 5 diodes); sign-off's electrical check passes.
- ECO B's routing stage repairs setup on the paths through the change only, and in run 025 it resized one base cell on the mask compare (u_engine.u_assign.g_361, a21o_1 to a21o_2) and the spare flop of early_exit_copy (sdfrbpq_1 to sdfrbpq_2); a metal-only form could do neither.
- Items of v1.2 that still hold are listed under Open items below.

| target | specification | base | ECO A | ECO B | commit, run |
|---|---|---|---|---|---|
| cycles per block, sustained | at most 160 | 124 | 124 | 124 (bit 2 clear), 117.3 (set) | e04ba4b and eco/, bench `test=workload`, `test=exit` |
| latency, last window beat to result | at most 170 cycles | 131 | 131 | 131 (clear), 137 worst and 98.0 mean (set) | same |
| clk setup at slow, func and shift modes, OCV, routed | slack at least 0 | +0.141 ns | +0.141 ns | +0.131 ns | run 025, sign-off of each revision |
| hold at fast / typical / slow, routed | slack at least 0 | +0.080 / +0.118 / +0.152 ns | +0.080 / +0.118 / +0.152 ns | +0.080 / +0.118 / +0.151 ns | run 025, sign-off |
| mask update path setup at slow | at least 2 ns in the base, kept for the ECOs | +2.368 ns | +2.373 ns | +2.031 ns | run 025, final stage on sign-off's corner parasitics |
| ECO B flag path (new registers) at slow | slack at least 0 | | | +0.265 ns | run 025, ECO B's routing stage |
| SRAM input pins, hold at fast and typical, both modes | slack at least 0 | +0.080 ns (u_bank_w0 A_DIN[57]) at fast, addresses +0.134, enables +0.403 | the same as the base | the same as the base (A_REN and A_WEN within 1 ps) | run 025, `scripts/sram_pins.py` on sign-off's tables |
| port registers from the mean clock arrival | within 500 ps | +0.175 ns slow, +0.073 ns fast (clk); +0.017, +0.013 ns (pclk) | clock tree untouched (sign-off's frozen check) | clock tree untouched | run 025, `scripts/clock_skew.py` |
| clock slew | at most 150 ps at typical | met | met | met | run 025, sign-off |
| slew, capacitance, fanout | Liberty limits | no miss at any corner | no miss | no miss | run 025, sign-off |
| DRC, LVS, antenna, router markers | none | none | none | none | run 025, sign-off |
| equivalence with the netlist and the RTL, gate-level simulation, crossings, structure | pass | pass | pass, against the patched RTL | pass, against the patched RTL | run 025, sign-off |
| power, static IR drop | IR drop at most 3% | 69.4 mW; 0.09% | 69.4 mW; 0.09% | 69.4 mW; 0.09% | run 025, sign-off |
| cells added or moved by the ECO | at most 400 | | 25 (sign-off's eco_cells: the 25 spare tie cells that it connects); 0 cells added, moved, resized or removed by the ECO stage | 196 (sign-off's eco_cells: 196 added, 0 moved; 2 resized and 18 removed) | run 025, sign-off goal eco_cells |
| base layers | kept by a metal-only ECO | | kept (sign-off's frozen check) | not kept: all-layer change | run 025, sign-off's frozen check |
| outline, pins, pin order, clock tree | kept by the ECOs | die 3,361.68 x 840.42 um; 893,550 um2 of cells routed | kept | kept | run 025, sign-off's frozen check |
| cells | at most 62,000 (specification's size ceiling) | 22,505 at synthesis, 35,488 routed (1,606 spares) | | | run 025 |
| scan | 8 chains on clk, 1 on pclk | 8 x 831 or 832 and 1 x 327 flops, spare flops included; every chain shifts its length through the final netlist | the base's chains shift | the base's chains shift, with ECO B's registers on spare flops in them | run 025, `scripts/scan_shift.py` |
| control outputs after reset | never unknown | none unknown over 3 us of the final netlist in Icarus | none unknown | none unknown | run 025, `scripts/four_state.py` |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 16 of 20, survivors listed below | 100% and 80% on the patched RTL | 100% and 80% on the patched RTL | run 025, sign-off |
| coverage | 90% of lines and branches | lines 99.7%, branches 99.4% | lines 99.7%, branches 99.4% | lines 99.7%, branches 99.4% | run 025, sign-off |

The size check passes: the specification's 31,000 cells was a first estimate, which the plan corrects to about 23,000 (plan, Size and outline).

The worst setup path of the base at slow runs into the accumulator (inside_pair_q[0][7], +0.141 ns, equal in the flow and in sign-off), and the worst hold endpoint is an SRAM data input (u_bank_w0 A_DIN[57], +0.080 ns at fast).
The mask update path runs from background_error_q[511] to mask_q[54].

### Release 1.2 (run 021)

v1.2 signed off the base without spare groups and both ECOs as all-layer changes; it stays buildable at its tag.
The RTL and the outline are frozen at e04ba4b (plan, RTL freeze), and release 2.0 keeps them.

    SIGNOFF PASS bbe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bbe_eco_a: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bbe_eco_b: 31 passed; not applicable: rebuilt, levels, faults

Those are its release runs (runs/021-release.rst): setup +0.156 ns at slow (ECO B +0.225), hold +0.022 ns at fast, mask update path +2.399 ns (ECO B +1.946), 874,078 um2 of cells; ECO A added 64 buffers and removed 257 cells, ECO B counted 239 eco_cells.
v1.1 (b282b59) held the base and ECO A with ECO B open, and v1.0 (e814c15) the same base and an earlier ECO A.

Open items (from v1.2, still holding):
- About 260 nets cross every macro on Metal5 (the default mask round trip, the descriptor head and the candidate vectors), which fills the tracks over the macros; any global-route adjustment above Metal3 detours them (runs 015 and 016).
- ECO B's all-layer routing took 51 minutes in run 025 (26 in run 021, with a pass of 20 minutes in run 020); why some router passes are so slow was not examined.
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
