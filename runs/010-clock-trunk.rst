Run 010: the planned clock trunk
================================

Up to run 009 the clock trees were the tree builder's, grown from each clock pin over the whole strip.
It balanced its sinks coarsely (0.78 ns of skew over clk at slow), put chains of delay buffers ahead of the SRAM clock pins, and left one port register 0.4 ns after the mean.
The clock tree stage now builds the structure of the plan (flow/clock.tcl, plan section Clock trees): a trunk of sg13g2_buf_16 at mid-height from the west pin to the pass bay, branches west and east to the other bays, distribution buffers at one depth in each bay, the tree builder below each tap and clock gate, and sg13g2_buf_4 stages that bring every branch to the latest one's mean insertion delay.

Both trees were built on the same placed database (run 008's placement), each followed by the stage's repair, and timed on placement estimates, one corner a session.

==========================================  ================  ================
clk, func mode                              stock tree        trunk
==========================================  ================  ================
insertion delay at slow, mean (ns)          2.92              3.19
spread of bay means, slow / fast (ps)       293 / 267         74 / 49
skew within a bay at slow (ns)              0.26 to 0.64      0.13 to 0.25
skew over the clock, slow / fast (ns)       0.778 / 0.632     0.296 / 0.202
stream port registers from their mean       -0.133 to +0.399  -0.051 to +0.137
capture flops after their SRAM, slow (ns)   -0.254 to +0.545  +0.447 to +0.896
worst clock slew at typical (ns)            0.822             0.152
hold buffers from the stage's repair        1,282             438
setup at slow after the stage (ns)          -0.262, TNS -1.8  +0.054, TNS 0
==========================================  ================  ================

The trunk adds 106 buffers of its own (22 trunk, 6 tap, 8 distribution and 70 balancing stages).
Inside each tap the tree builder gives the SRAM clock pins a shallower subtree than their capture flops, so the SRAMs are clocked ahead of the flops that capture their read data.
That is kept: the read path binds and gains, and hold on the SRAM inputs, which failed in run 009, gains too.

Global route
------------

Run 010 then went through the new repair at global route with the hold margin of run 009 (0.15 ns), which added 2,814 hold buffers (+3.1% area) at fast where the trunk had left most paths just under the margin.
The margin went back to 0.1 ns (run 010b: 381 buffers), since the trunk left the SRAM inputs 0.25 ns of hold at slow.

=====================================  ===========  ===========  ===========
after the second global route          run 009      run 010      run 010b
=====================================  ===========  ===========  ===========
clock trees                            stock        trunk        trunk
hold margin of the repair (ns)         0.15         0.15         0.1
setup at slow (ns)                     +0.056       +0.063       +0.061
hold at fast / slow (ns)               +0.091 /     +0.127 /     +0.079 /
                                       +0.028       +0.250       +0.250
mask update path at slow (ns)          +2.091       +1.762       +1.805
CUGR wire overflow                     4            10           10
=====================================  ===========  ===========  ===========

The mask update path lost 0.3 ns against run 009: the winner registers' leaves (foreground and background branches, 8 levels behind their clock gates) arrive up to 0.33 ns after the mask register's, although the branch means match.
Run 011 takes that up.
Run 010 and 010b were stopped in detailed routing.
