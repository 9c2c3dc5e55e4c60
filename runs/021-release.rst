Run 021: ECO B with quarter flags, the three revisions from a clean clone, sign-off and release
==============================================================================================

Run 021 is a clean clone of b282b59 with an empty build folder.
``make flow`` built the base there, and c01ca10 was pulled in while the base was in detailed routing; it changes no file that a base stage reads (the ECO B patch, the ECO stages and the [eco] settings).
``make signoff SIGNOFF_FLAGS=--record`` then found every base stage up to date, signed off the base and laid out and signed off both ECOs, with the default thread counts (THREADS=4, ROUTE_THREADS=6, ECO_THREADS=4, SIGNOFF_CORES=8).
ab2ded1, which only empties signoff/pending, was pulled in while ECO B was being routed, before its sign-off started.
No stage was run by hand.

The base and ECO A
------------------

Every base database is bit for bit run 020's and so run 019's (same MD5 for 11_groute.odb, 12_route.odb, 13_postroute.odb and 6_final.odb), and ECO A's final database is bit for bit run 020's.
The flow took 70 minutes from an empty build folder to the views, 36 of them in detailed routing and 20 in the repair on the routes; ECO A's routing took 16 minutes.

::

    SIGNOFF PASS bbe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS bbe_eco_a: 30 passed; not applicable: rebuilt, levels, faults, record

The project's checks (scan shift, four-state reset, floorplan and scan, port-register skew, correlation, SRAM pins) exit 0 on both.

ECO B
-----

In run 020 ECO B's single flag flop (``mask_d == mask_q``) missed setup at slow by 0.161 ns (runs/020-release.rst).
A probe of the ECO stage up to its repair, with a report of the paths into the spare flops, showed why a shorter tree alone would not do: with the compare split into four 16-bit quarters on ``mask_d``, the worst quarter path before repair was -1.344 ns, from u_result.setup_valid_q through 3 ns of buffered fan-out to the mask multiplexer's select, which synthesis had folded into the compare.
With the compare on ``pass_mask`` (the mask that a pass loads) the whole design's worst before repair was -0.024 ns and the quarter flops read +0.48 to +0.80 ns after repair on placement estimates.
The revision's bench (16 of 16 items, the same cycles and latencies as before), coverage (99.7% of lines, 99.4% of branches) and mutants (30 of 30, 16 of 20) pass on the new patch.

The ECO stages of the clone::

    eco_patch: 30 points changed, 9 new registers
    eco_patch: 182 cells added, 0 spare gates and 9 spare flops used, 10 cells removed
    eco: setup at slow -0.024 before repair
    eco: setup at slow 0.156 after repair
    eco: added 214 resized 1 moved 0 removed 10, 402 nets to route
    reroute: 178 of them keep their guides and gain branches
    router violations after each pass: 3,335, 513, 443, 85, 3, 3, 0; after the antenna round (23 diodes): 432, 28, 28, 0
    routing 26 minutes

The routing stage's figures and its verdict (reports/eco_route_verdict.txt)::

    mask_slack_slow                 1.953
    spare_flops_setup_slow          0.122
    setup_wns_slow                  0.085
    hold_wns_fast                   0.022
    electrical_new                      1
    repair: 1 new electrical violations, setup at slow 0.085 ns

The new miss is u_bank_e1.u_sram/A_DOUT[18] at 0.07 pF against its limit of 0.06 pF, a net that the ECO did not change but whose neighbours it rerouted.
The repair stage put a buffer beside that pin and repaired to its margin of 0.3 ns, and routed its 58 nets clean::

    cells_added                        23
    cells_resized                       4
    nets_rerouted                      58
    setup_wns_slow                  0.225
    mask_slack_slow                 1.946
    hold_wns_fast                   0.022
    electrical                          0

The final stage gives the same figures: setup +0.225 ns at slow on spare_mask_flop_1 (a quarter flag), hold +0.022 / +0.042 / +0.082 ns at fast, typical and slow, mask update path +1.946 ns.
The same stages, run earlier at c01ca10 in another build folder on run 020's base, gave the same final database, bit for bit.

The failing path of run 020 ran through six new gates after ``mask_d`` (2.43 ns).
The worst path now (runs/021-eco-b-flag-path.txt) leaves the majority at 7.854 ns, as the mask update path does, and takes five new gates into a quarter flop (nor2_2, nor2_2, nor4_1, nand3_1, nor4_2), 1.98 ns at slow, with 0.432 ns of setup time at the flop.

Sign-off of bbe_eco_b, with the project's checks, all exit 0::

    figures: ... setup_slack_ns=0.22457 hold_slack_ns=0.021691 timed_endpoints=31137 power_mw=68.14 eco_cells=239
    SIGNOFF PASS bbe_eco_b: 30 passed; not applicable: rebuilt, levels, faults, record

The goal eco_cells counts 237 added and 2 moved cells (two buffers of the base that the repair stage's legalization moved), and the frozen check finds the ports, pins, pin order, outline and clock tree unchanged.
No port reaches new logic ahead of its buffer.
The correlation of the final stage with sign-off is within 1 ps on the worst endpoints, and the port registers lie within 0.144 ns (clk, slow) of the mean clock arrival.
ECO B's views: the abstract is byte for byte the base's, and scripts/views_check.tcl on them gives setup +0.225 ns at slow and hold +0.022 ns at fast, equal to sign-off.

Release runs
------------

``signoff run signoff/NAME.toml --release`` on the clone's databases, each with its own output folder::

    SIGNOFF PASS bbe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bbe_eco_a: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bbe_eco_b: 31 passed; not applicable: rebuilt, levels, faults

The base's and ECO A's ran side by side on 3 cores each while ECO B was signed off on 8, and ECO B's on 6 after that.

Stamps
------

The routing stage now writes its verdict to reports/eco_route_verdict.txt and keeps its stamp when it hands a revision to the repair stage, and the repair stage does nothing when the verdict is "accepted".
After the release runs, ``make eco-a-layout eco-b-layout`` in the clone found every stage up to date and ran nothing (41 s, most of it in copying and patching the sources and writing the revisions' cases).
In run 020 the refused routing stage had left no stamp, and the later ECO B stages had to be run by their own commands.

Not checked
-----------

- ``make signoff`` was not run again at the commit that records this run; it changes documents and run records only.
- The repair stage repairs setup to its margin over the whole design, and in this run resized four cells and moved two buffers of the base that the ECO did not need (README, open items).
