Runs 015 and 016: room on every layer for the detailed router
=========================  ========================  =======  =======
global route, slow corner  run 012, re-estimated     run 015  run 016
=========================  ========================  =======  =======
worst setup slack (ns)     -0.329                    -0.518   -1.199
mask update path (ns)      +2.069                    n/a      +1.778
overflow                   17                        n/a      14
=========================  ========================  =======  =======

Run 015's global-route log was not kept past the stop, so its mask path and overflow are not known.

In run 015 the worst net was one bit of the mask register's output (mask_q[20]), routed to the die's corner and back at 1.056 pF.
In run 016 (887 hold buffers at global route) the worst paths ran from the engine sequencer's word select in the control bay to the accumulator in the pass bay, over long nets straight from the flop, and the mask update path fell under its 2 ns.

Decision
--------

The adjustment above the bays costs far more setup than repair on the routed database can win back, and it breaks the mask update path's 2 ns.
Metal4 and Metal5 go back to 0.0, since about 260 nets cross every macro on Metal5 and any adjustment there overflows or detours them.
Runs 017 and 018 are clean builds with 0.3 / 0.2 and 0.5 / 0.35 on Metal2 and Metal3, to find whether room on the bays' lower layers alone shortens the long worker.
