Run 006: scan shift, four-state and port-register skew checks
==============================================================

Three of the project's own checks were first run on the placed database (9_placed.odb, 6,931 scan flops with the spares), the clock-tree database that follows it (10_cts.odb) and the synthesized netlist.
Each prints one PASS or FAIL line per item and exits non-zero on any failure, a missing input or a tool that stops.

.. list-table::
   :header-rows: 1

   * - check
     - command
     - run time
   * - scan shift through all nine chains (Icarus, 50 ns shift clock)
     - ``python3 scripts/scan_shift.py DATABASE --chains scan_chains.json``
     - 28 to 34 s
   * - no unknown control output in or after reset (Icarus, four-state)
     - ``python3 scripts/four_state.py build/bbe/synth.v``
     - 6 to 8 s
   * - port-register skew at the slow and fast corners
     - ``python3 scripts/clock_skew.py DATABASE [--spef FOLDER]``
     - 13 to 21 s

Netlist names
-------------

The scan shift netlist is written from the database by write_verilog.
On the placed database it did not compile::

    bbe_top.v:28189: error: '_14332__1' has already been declared in this scope.
    bbe_top.v:37752: error: 'spare_pass_tielo_6' has already been declared in this scope.

The tie cells added for each flop and the spare tie cells drive a net that carries the instance's own name, which Verilog does not allow in one scope (1,409 cases).
A second fault is hidden among them.
Stitching moves scan_out[0] from its tie net to the chain, and the tie net keeps the name ``scan_out[0]`` because it still ties other pins (the SRAM BIST enables among them).
write_verilog names a port's net after the port, so the Verilog merges the tie net with the port.
With only the instance clashes renamed in a scratch copy of the clock-tree database, chain 0 read back X wherever the chain drove a one against the tie::

    FAIL net names: 1 nets share the name of another port or an instance (scan_out[0])
    FAIL chain 0: scan_in[0] to scan_out[0] on clk, length 826, pattern after no pattern, 68 of 1018 bits wrong from cycle 1668

The database itself is connected correctly, but every netlist written from it (the hand-off netlist among them) has both faults.
The check now lists such nets before it simulates and fails on them.
The fix belongs in the flow.
The tie net left behind at stitching must be renamed, and each new tie cell must get a net name of its own.
With those nets renamed in a scratch copy, all chains pass.

.. list-table::
   :header-rows: 1

   * - placed database
     - as written
     - nets renamed
   * - net names
     - FAIL, 1,410 clashes
     - PASS
   * - chains 0 to 7 (clk, 826 flops each)
     - no result, the netlist does not compile
     - PASS, pattern after exactly 826 shifts
   * - chain 8 (pclk, 323 flops)
     - no result
     - PASS, pattern after exactly 323 shifts

The clock-tree database gives the same result.

Results
-------

The four-state run passes on the synthesized netlist.
All five control outputs are low from 1 ns into reset and stay known from the release to the end of the run at 3 us.
win_ready and me_ready first rise at 259 ns, once the first configuration copy has arrived, and a CTRL read after reset returns 3.

Port-register skew on the clock-tree database, with parasitics estimated from placement.
Insertion delay is taken midway between early and late arrival, and the register mean is over all of the clock's registers.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - port registers
     - insertion (ns)
     - skew (ns)
     - worst from port mean (ns)
     - worst from register mean (ns)
     - SRAM clock pins from register mean (ns)
   * - clk, slow
     - 474
     - 2.250 to 2.426
     - 0.176
     - -0.116
     - +0.131
     - +0.064 to +0.199
   * - clk, fast
     - 474
     - 1.049 to 1.149
     - 0.100
     - +0.056
     - +0.101
     - +0.028 to +0.079
   * - pclk, slow
     - 141
     - 0.901 to 0.905
     - 0.005
     - -0.002
     - -0.016
     -
   * - pclk, fast
     - 141
     - 0.390 to 0.396
     - 0.006
     - +0.003
     - -0.008
     -

On the placed database, before the tree, the same check fails (clk port registers 7.5 to 17.0 ns at slow), as it should.

Failing inputs
--------------

Each check was run once on an input made bad on purpose.

- Scan shift. In a copy of the stitched database, the 401st flop of chain 3 took its scan data from the 399th, so the chain lost one flop. The check gave ``FAIL chain 3: ... length 818, pattern after 817 flops``. In a second copy, the scan data pin of the 300th flop of chain 5 was left open, and chain 5 failed with every bit wrong.
- Four-state. The reset pin of the win_ready register (``u_loader.ready_q``) was tied high in a copy of synth.v. The check gave ``FAIL win_ready: in reset 0x``, because the register is unknown until its first clock edge.
- Skew. Two sg13g2_dlygate4sd3_1 cells were put in front of the clock pin of the same register in a copy of a clock-tree database. The check failed at the slow corner, 1.107 ns from the port register mean.

Limits
------

- Both clock pins get one shift waveform, so the shift simulation would not see a chain that mixes clk and pclk. The floorplan check traces each chain's clock.
- The kit's register models are used with 100 ps added on every register output. With zero delay, a register behind more clock gates or buffers can sample a delta cycle late and drop a bit. Without the delay the chains on the clock-tree database still passed, but that result depends on the simulator's event order.
- The skew figures rest on placement parasitics until a routed database and sign-off's extracted parasitics (``--spef``) are used.
- The four-state run covers the synthesized netlist only.
