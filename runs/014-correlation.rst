Run 014: correlation with sign-off, routing adjustments and repair on run 012's routed database
=============================================================================================

Run 012 ended with the flow reading +0.296 ns of setup slack at slow where sign-off read -0.071 ns, on the same database.
This run looked for the cause, tried the global-route adjustments that the detailed router's long worker called for, and tried the repair stage on run 012's routed database, all on run 012's databases (flow of this commit, not a rebuild).

Correlation
-----------

Sign-off extracts once, with the same rules file and via resistances as the flow, and writes one SPEF for each corner whose only difference is the capacitance unit::

    slow_1p08V_125C.spef:*C_UNIT 1.12 PF
    typ_1p20V_25C.spef:*C_UNIT 1 PF
    fast_1p32V_m40C.spef:*C_UNIT 0.88 PF

The flow timed every corner on the nominal figure.
It now scales its wire estimates per corner (``set_layer_rc -corner``, ``set_wire_rc -corner``, factors in ``[parasitics] corner_capacitance``) and writes the same three SPEF copies after each extraction (``read_corner_spefs``).
The final stage, run again on run 012's routed database, then gives the sign-off slack on every one of the 20 worst endpoints of each check (scripts/correlation.py against sign-off's ``sta.tsv`` of run 012)::

    max at slow: endpoint                                 flow  sign-off    diff
              u_result.flag_group_q[3]$_SDFFCE_PP0P_/D  -0.071   -0.071  +0.000
              u_result.flag_group_q[4]$_SDFFCE_PP0P_/D  -0.039   -0.039  +0.000
    min at fast: u_bank_w2.u_sram/A_DIN[63]             -0.036   -0.036  +0.000
    min at typical: u_bank_w2.u_sram/A_DIN[63]          -0.017   -0.017  -0.000
    largest difference 0.003 ns over 3 checks and corners

The largest differences (3 ps) are hold checks on scan data pins.
With a tolerance of 1 ps the script fails, as it should::

    correlation: min typical: u_engine.u_bay_even.g_block[0].odd_row_q[17]$_DFF_P_/SCD differs by -0.003 ns

At global route, the scaled estimates cost the repaired placement of run 012 about 0.39 ns on its worst path (+0.062 ns nominal, -0.329 ns scaled), which is the margin that repair at global route had been missing.

Constant SRAM address bit
-------------------------

The window banks' top address bit is a constant 0 inside both the sequencer and the loader, but the top level's address mux (``w_read ? w_addr3 : load_addr``) kept both tied inputs.
Synthesis keeps each unit's hierarchy until mapping, so a unit's constant output is not seen by its parent.
``opt_hier`` after generic synthesis and again after fine synthesis propagates constants across the units, and the SRAM pins are then tied directly (the ties stage gives each its own tie cell beside the macro).
Cells at synthesis fall from 22,984 to 22,513, with the same 6,920 flops.

Global-route adjustments
------------------------

The first detailed route of run 012 spent 35 minutes in one worker of its fourth iteration, a "guides tiles" iteration that routes the last violations in windows as large as their nets' guides, with Metal5 over the macros routed full (adjustment 0.0).
Three sets of adjustments were tried on run 012's repaired placement, with the scaled estimates:

===================================  ========  =====================  ==================
Metal2 / Metal3 / Metal4 / Metal5    overflow  setup at slow (ns)     mask update path
===================================  ========  =====================  ==================
0.3 / 0.2 / 0.0 / 0.0 (run 012)      17        -0.329 (TNS -7.19)     +2.069
0.3 / 0.2 / 0.15 / 0.15              79        -0.408 (TNS -6.77)     +1.899
0.65 / 0.5 / 0.15 / 0.15             8         -0.887 (TNS -18.68)    +1.858
===================================  ========  =====================  ==================

The last leaves the least overflow but pushes routes from Metal2 and Metal3 of the bays onto Metal4 and Metal5, where nets detour round the macros; the worst path runs through the accumulator's mask inputs.

Repair on the routed database
-----------------------------

The repair stage (flow/postroute.tcl, on the procedures of flow/reroute.tcl) was run on run 012's routed database with the scaled parasitics.
It found the same 5 setup endpoints as sign-off, 21 hold endpoints and 60 capacitance, 10 fanout and 7 slew violations, added 79 cells, resized 3 and routed 166 nets clean, with two antenna rounds (5 nets, then none); routing took 54 minutes, of which three pin-access passes took 8 to 9 minutes each.

=========================  ========  ========
scaled extraction          before    after
=========================  ========  ========
setup at slow (ns)         -0.071    -0.153
setup TNS at slow (ns)     -0.171    -1.763
hold at fast (ns)          -0.036    -0.029
hold at typical (ns)       -0.017    +0.004
mask update path (ns)      +2.289    +2.284
electrical violations      55        15
=========================  ========  ========

The stage refused its database, as it should with violations left::

    Error: postroute.tcl, 100 postroute: the database is refused
    15 slew, capacitance or fanout violations remain, see build/bbe/reports/postroute_after_electrical.txt

Four of the 15 are the constant address nets, which repair does not count.
Setup got worse because repair_design split the mask register's fan-out with buf_1 cells that then drove routed nets of 0.2 pF at 1.3 to 1.5 ns of slew::

     5    0.237    1.493    1.119    5.065 ^ fanout6211/X (sg13g2_buf_1)
     8    0.202    1.276    1.272    6.337 ^ fanout6210/X (sg13g2_buf_1)

The same buf_1 chains carry sign-off's worst path of run 012 across the strip.
buf_1 is no longer used by repair (``[placement] dont_use``).
