Run 001: power grid on the standing macros
==========================================

The first grids were built on the development netlist and then on the full RTL, with the macros standing in the five bays.
Three faults decided the grid that the flow now builds.

Metal5 straps over the core
---------------------------

We first laid Metal5 straps across the core as well as over the macros.
pdngen stopped on every bay::

    [WARNING PDN-0178] Remaining channel (10.0800, 24.9800) - (629.5200, 40.5400) on Metal1 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

Metal5 runs in the same direction as the Metal1 rails, so a core strap meets no rail, and the rails near it lose their via stacks to TopMetal1.
The core grid is now Metal1 rails and TopMetal1 straps only, and Metal5 carries supply over the macros, where it lands on their Metal4 bars.

Islands between the macros
--------------------------

With that grid, check_power_grid failed on VDD in four of the five bays::

    [WARNING PSM-0038] Unconnected shape on net VDD at (751.200um, 13.640um) - (951.840um, 14.080um), layer: Metal1.
    [ERROR PSM-0069] Check connectivity failed on VDD.

The macros cut the rails, and a vertical strap only reaches the rails of its own bay, so each bay was an island joined to the others only through the chip above.
A Metal5 and TopMetal1 ring in the 10 um margin now joins the ends of all straps.

A narrow macro between two straps
---------------------------------

On the full RTL the error bank E0 (64.36 um wide) fell between two VDD straps at a pitch of 75.6 um, and its VDD! and VDDARRAY! pins stayed open::

    [WARNING PSM-0039] Unconnected instance u_bank_e0.u_sram/VDD! at location (1021.956um, 416.430um).

The pitch of each net must stay below the narrowest macro's width less one strap (64.36 - 5.0 um), so the TopMetal1 pitch is now 50.4 um.

Result
------

=============================  ============  ============
check                          before        after
=============================  ============  ============
pdngen                         PDN-0179      completes
VDD connectivity               4 islands     all shapes connected
VSS connectivity               connected     all shapes connected
open supply pins               E0 VDD!       none
=============================  ============  ============

Static IR drop was not run; it waits for the routed database and the workload's activity.
