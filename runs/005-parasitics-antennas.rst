Run 005: wire parasitics, antennas and netlist names
====================================================

This run repeats run 004 with the four fixes that its sign-off called for.

Wire parasitics
---------------

Every stage before extraction estimated wires with the technology LEF's figures, about 0.09 fF/um on Metal3.
On the routed database of run 004 the long signal nets came out at about twice that:

=========  ====  ==================
layer      nets  extracted (fF/um)
=========  ====  ==================
Metal3     24    0.141
Metal4     73    0.172
Metal5     280   0.176
=========  ====  ==================

(nets over 300 um with at least 80% of their length on one layer).
The Metal5 crossings from the control bay into the pass bay were therefore timed at half their load, and no stage buffered them::

     2    0.213    1.339    1.225    3.857 ^ u_engine.u_sequencer.word_select[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     4    0.126    0.799    1.027    4.884 ^ fanout2339/X (sg13g2_buf_1)
                                    -2.331   slack (VIOLATED)

The flow now sets these figures for every layer and for signal and clock wires (settings, table parasitics).
Repair after placement then buffers the crossings, and the resize stage takes 7.5 minutes instead of 1.

Antennas
--------

The antenna check after global routing found nothing, and after detailed routing 263 nets broke the rule, on Metal3 and Metal4 runs into SRAM inputs, flops and buffers alike.
The route stage now checks after detailed routing and, up to three times, removes the fill, inserts diodes, fills again and routes again.
The first attempt placed no diode, since the fill had taken every free site::

    [INFO DPL-0034] Detailed placement failed on the following 378 instances:
    [ERROR DPL-0036] Detailed placement failed.

Names
-----

The tie and spare stages gave each new net the name of its tie cell.
OpenROAD keeps the two apart, but Verilog does not::

    final.v:48753: ERROR: Failed to detect width for identifier \_14404__53!
    error: 'spare_regs_tielo_4' has already been declared in this scope.

New nets now end in ``_net``.

Clock tree
----------

The root buffer of the gated subtree ``u_engine.u_selector.u_vector_gate.gclk`` drove 16 branches, because the tree builder caps only its leaf clusters.
The clock tree stage now splits any clock buffer's loads into groups of 8 behind new buffers of the same cell, so that every branch below gains the same stage.
Hold is now repaired with a margin of 0.08 ns, since run 004 missed by 27 ps at fast with 0.05.

Result
------

With the realistic estimates the repairs did more work, and global routing saw the misses that extraction had found in run 004, only smaller:

==================================  ==============  ==============
slow corner unless marked           run 004         run 005
==================================  ==============  ==============
setup after resize (ns)             no violation    +0.060
buffers from repair_design          3,782           4,592
hold cells after the tree           914             1,282
setup at global route (ns)          -0.048          -0.444
total negative slack, global route  -0.087          -8.519
hold at global route, fast (ns)     -0.012          -0.022
hold at global route, slow (ns)     +0.029          -0.123
CUGR wire overflow                  4               5
cells at global route (no fill)     31,707          32,912
cell area at global route (um2)     806,650         831,302
setup after extraction (ns)         -2.331          not reached
==================================  ==============  ==============

The run 004 figures at global route rested on the LEF's wire capacitance, so they are not a measure of the routed design.
At global route the worst paths are the out_ready load enable into the output buffer (-0.444 ns; the port is not registered, has a 3.3 ns budget and enables 112 flops) and the sequencer into the accumulator across two macros (-0.441 ns), now buffered.

Not run
-------

Detailed routing of this run reached 91 violations after four rounds (run 004 had 58 there), and the fifth round then ran for over 30 minutes on a single thread before it went on.
When this record was written, the routing, the antenna rounds, the GDS and the sign-off run of run 005 had not finished, so its routed figures are still open.
Timing repair at global route was not tried: with CUGR the flow has no incremental global route to follow it.
