Run 013: timing repair on the routed database (trial on run 009)
================================================================

The last misses after routing are to be mended on the routed database by a scripted stage (flow/eco.tcl, ``make eco``), not by running the flow again.
The stage reads the routed database and the final stage's SPEF, repairs (repair_design, setup with the mask update path tightened, hold), legalizes with every untouched cell held in place, writes guides for the changed nets, destroys their wires and routes them, repairs antennas and fills.
It should refuse to write 12_eco.odb when routing or new antenna violations remain; in the trial its antenna comparison read a report that check_antennas had overwritten, so the database was written and was set aside by hand. That comparison is fixed and has not been run again.
It was tried on run 009's routed database.

What was learnt
---------------

- Incremental global routing (``global_route -start_incremental``) starts without the routed nets' demand, and on a real change set it stayed in FastRoute's maze routing for over 6 minutes on 1,545 nets. The stage writes its own guides instead: L-shaped boxes from each driver to each load, three gcells wide.
- Extracting parasitics in the same session rewrites every wire in memory and drops the router's patches, and detailed_route then reads an off-track pin end after a bend as a diagonal::

      [ERROR DRT-1010] Unsupported non-orthogonal wire

  On run 004's database 0 nets had such a path before extraction and 1,036 after. The stage therefore reads the final stage's SPEF instead of extracting.
- The router keeps untouched wires, but repeats pin access (10.5 minutes) and its first passes over the whole block: 31 minutes for 121 changed nets at 3 threads, ending with no violations.

Result on run 009
-----------------

55 cells were added and 121 nets rerouted.

=========================================  ==========  ==========
flow extraction, 5% derates                before      after
=========================================  ==========  ==========
setup at slow (ns)                         +0.104      +0.104
hold at slow / fast (ns)                   -0.186 /    -0.130 /
                                           -0.088      -0.065
mask update path at slow (ns)              +1.982      +2.044
slew and capacitance violator lines        18          15
detailed route violations                  0           0
antenna nets                               0           4
=========================================  ==========  ==========

The trial's database is not used: one antenna round left four nets over the limit (the setting now allows three), four SRAM data inputs still miss hold at slow (worst -0.13 ns), and the constant A_ADDR[7] nets kept their slew, since repair_design did not count them.
The stage is therefore not yet part of ``make flow``, and no sign-off figure rests on it.
