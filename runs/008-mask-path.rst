Run 008: mask update path at placement
======================================

Run 007 (``make ci`` on a clean clone of f6fa68a, with the wire estimates taken from extraction since run 005) met setup at slow but left the mask update path at +1.690 ns, below the 2 ns that the two ECOs need::

     1    0.063    0.968    0.924    2.509 ^ u_engine.u_assign.g_459/Y (sg13g2_o21ai_1)
     4    0.034    0.229    0.503    3.013 ^ fanout557/X (sg13g2_buf_1)
     7    0.037    0.240    0.338    3.350 ^ fanout556/X (sg13g2_buf_1)
     6    0.026    0.175    0.296    3.646 ^ fanout555/X (sg13g2_buf_1)
     8    0.030    0.201    0.292    3.938 ^ fanout554/X (sg13g2_buf_1)
                                     1.690   slack (MET)

The tie gate's output feeds nine majority cells, and repair_design had given it a chain of four buf_1 fan-out buffers behind a weak o21ai_1.
repair_timing leaves such a path alone, because it works only on paths inside its 0.1 ns setup margin.

The resize stage now tightens the path for repair alone, with ``set_max_delay 5.2`` from the winner error registers to ``mask_q``.
That asks for about 2.2 ns of slack at the real period. The database keeps no constraints, so the reports and sign-off time the path at the period again.

==============================  ============  ============
slow corner, func mode, placed  run 007       run 008
==============================  ============  ============
worst setup slack (ns)          +0.043        +0.025
total negative slack (ns)       0             0
mask update slack (ns)          +1.690        +2.236
cells after repair              28,886        28,894
utilization                     48.76%        48.77%
==============================  ============  ============

Both runs are ``make ci`` stages on the same clean clone, run 008 from the stitched database of run 007 with the new resize stage, followed by ``make ci-flow`` (early sign-off checks and the floorplan check passed).
The routed margin (run 004: +0.947 ns) has not been rerun with this change.
The worst path after repair is in 008-mask-path.txt.
