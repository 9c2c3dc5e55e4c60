Run 003: setup timing at placement
==================================

This run takes the full RTL through synthesis, scan replacement, floorplan, grid, global placement, chain stitching and repair, and times it at the slow corner in func mode with 5% OCV, uncertainty and ideal clocks (``make ci-flow``).
It records four decisions on the way there.

Ripple-carry counters
---------------------

The first placement missed by 3.2 ns, on the 32-bit event counters::

    Startpoint: u_result.write_q$_DFF_PN0_
    Endpoint: u_config.blocks[31]$_DFF_PN0_
         5    0.027    0.770    0.718    2.637 ^ _14428_/Y (sg13g2_nor4_1)
         5    0.020    0.466    0.644    3.282 v _14429_/Y (sg13g2_nand4_1)
                                    -3.176   slack (VIOLATED)

Yosys maps an adder to a ripple carry by default, and at the slow corner each four-input stage costs 0.6 to 0.9 ns.
Adders now take a Kogge-Stone carry tree (``-extra-map +/choices/kogge-stone.v``), and repair_timing runs after repair_design.

Timing-driven placement
-----------------------

Once the bays were fenced (run 002), timing-driven global placement stopped in its internal repair::

    [CRITICAL RSZ-2008] buffering pin u_bank_w3.read_q$_DFF_P_/Q: wire step options empty

The same fault showed on the development netlist without fences. Global placement now runs without timing weights, and the repair after it does the timing work.

Legalization
------------

repair_timing reached +0.003 ns, and detailed placement then gave back 0.19 ns on the counters and on the paths between bays.
The repair now keeps a setup margin of 0.1 ns, which legalization uses up.

Scan enable
-----------

Repair leaves alone a net that case analysis holds, so the scan_en port buffer drove all 6,852 scan enables and the clock gates::

    scan_en_buffer458/X                     1.2000   30.8096  -29.6096 (VIOLATED)

The resize stage frees scan_en and test_mode before repair. Their nets now have buffer trees (1,200 more buffers), and the shift paths are timed at the functional period, which costs nothing here.

Result
------

==============================  ==============  ==============  ==============
slow corner, func mode          first run       no fences       this run
==============================  ==============  ==============  ==============
worst setup slack (ns)          -3.176          +0.298          +0.006
total negative slack (ns)       -256.8          0               0
mask update slack (ns)          2.24 (any)      2.27 (any)      2.54
worst hold slack, fast (ns)     -0.243          -0.233          -0.269
cells after repair              24,449          25,053          26,477
utilization                     47.25%          47.04%          47.48%
==============================  ==============  ==============  ==============

"Any" marks the earlier figure, taken to the mask register from any start point; the mask update itself starts at the winner error registers.
The RTL moved by a few registers between these runs.

The paths that now lead the list cross between bays or fan out wide (003-placement-paths.txt):

- u_config.clear_copy to the 32-bit counters (+0.006 ns), inside the control bay.
- u_engine.u_assign.mask_q to the accumulator's pair sums, through a mask bit that drives 0.18 pF.
- u_loader.skid_select_q to the descriptor queue (pass bay to control bay), and u_result.start_q to the loader (result bay to pass bay).

Not run
-------

Hold is not repaired before the clock tree, and the clock nets are still ideal, so the gated clocks show capacitance over their limits.
Shift mode is only read and checked for unconstrained endpoints and matching names.
Routing, congestion and IR drop are not judged at this stage.
