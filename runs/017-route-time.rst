Runs 017 and 018: detailed routing without the long worker, and the repair stage's refusals
============================================================================================

Runs 017 and 018 are clean builds of the same flow (SRAM pins tied beside their own pins, corner-scaled parasitics, no buf_1 in repair, repair on the routed database), started side by side from clean clones with 4 threads for placement and 6 for the tree and routing.
They differ only in the global-route adjustments on Metal2 and Metal3: 0.3 and 0.2 in run 017 (as in run 012), 0.5 and 0.35 in run 018 (commit 2e6c414).
Metal4 and Metal5 stay at 0.0 in both, after runs 015 and 016.

Routing
-------

=====================================  =============  =============
figure                                 run 017        run 018
=====================================  =============  =============
global route overflow                  4              0
setup at slow, global route (ns)       -0.490         -0.378
setup TNS at slow, global route (ns)   -1.296         -0.946
mask update path, global route (ns)    +2.046         +1.997
first detailed route                   20.7 min       17.4 min
longest "guides tiles" iteration       2.2 min        2.6 min
antenna nets after the first route     159            143
route stage, with antenna rounds       51.6 min       48.2 min
=====================================  =============  =============

Run 012's route stage took 105 minutes, 35 of them in one worker of a "guides tiles" iteration.
Neither run has such a worker, with either set of adjustments, and no iteration took more than 4.6 minutes.
What changed since run 012 is the netlist in front of the router: repair no longer builds buf_1 fan-out chains, the constant SRAM pins have their own tie cells beside the pins instead of a mux and shared tie nets across the macro edge, and repair at global route now sees the corner-scaled capacitance.
Which of these removed the worker was not isolated.
Run 018 is faster, has no overflow and reads 0.11 ns better at global route, so its adjustments are kept.

Repair on the routed database
-----------------------------

Both runs reached the repair stage, which then refused its database::

    run 017:  2 slew, capacitance or fanout violations remain, see build/bbe/reports/postroute_after_electrical.txt
    run 018:  3 slew, capacitance or fanout violations remain, see build/bbe/reports/postroute_after_electrical.txt

=========================  ===================  ===================
scaled extraction          run 017 before/after  run 018 before/after
=========================  ===================  ===================
setup at slow (ns)         -0.191 / -0.012      -0.291 / +0.134
setup TNS at slow (ns)     -0.374 / -0.012      -0.718 / 0.000
hold at fast (ns)          0.000 / +0.062       +0.030 / +0.022
hold at typical (ns)       +0.020 / +0.106      +0.052 / +0.042
mask update path (ns)      +2.413 / +2.413      +2.400 / +2.399
electrical violations      17 / 2               20 / 3
cells added                436                  252
nets rerouted              874                  521
=========================  ===================  ===================

The violations that repair_design left in run 018 are of three kinds it does not count:

- u_line_v.u_sram/A_DIN[7], 0.69 ns of slew against 0.60 ns: the flop that drives it (u_result.vector_wdata_q[7], 0.51 ns at its pin) meets its own limit, and 200 um of wire degrade the edge to the SRAM pin.
- u_bank_w1.u_sram/A_DOUT[46], 0.07 pF against 0.06 pF: an SRAM output driving one mux 250 um away.
- load_slew7139/X, fan-out 11 against 8: a buffer that repair_design inserted took 8 antenna diodes of the first route into its fan-out with 3 gates.

The repair stage now mends each such violation with a buffer of its own, built in the database before legalization: beside the load pin for a slew at an input, beside the driver for the rest, with the farther loads split off in groups of 8 for a fan-out (commit 5315434).
In run 018 it placed 6 such buffers.

The stage then ran again on run 018's routed database and was refused once more, on a single violation::

    Error: postroute.tcl, 192 postroute: the database is refused
    1 slew, capacitance or fanout violations remain, see build/bbe/reports/postroute_after_electrical.txt

    load_slew7139/X                           8     11     -3 (VIOLATED)

The mending had left every slew and capacitance violation cleared (setup +0.156 ns, hold +0.022 ns at fast, mask update path +2.399 ns).
The fan-out of 11 is 3 gates and 8 antenna diodes, which the antenna rounds of the stage's own route put on the 840 um net that the buffer drives, after the mending had run.
Sign-off counts no antenna diode into a fan-out, so the stage's count now leaves them out as well (commit dccfda6); on the refused database the list of violations is then empty.
Run 018's refused database was taken by hand through the final stage and stream-out as a base for the ECO scripts; it is not a signed-off base.
