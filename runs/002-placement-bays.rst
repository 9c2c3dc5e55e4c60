Run 002: units placed outside their bays
========================================

The first placements of the full RTL met the port and macro plan, but the placer did not keep the units in the bays that the floorplan gives them.
We measured where each unit's cell area landed after global placement:

=========================  =====================  =====================
unit                       before                 after
=========================  =====================  =====================
u_regs, u_config           even bay (98 to 100%)  control bay (100%)
u_desc                     even bay (61 to 71%)   control bay (100%)
u_engine.u_bay_even        pass bay (100%)        even bay (100%)
u_bank_w1 capture flops    pass bay (100%)        even bay (100%)
u_bank_w0 capture flops    even 69%, pass 31%     even bay (100%)
control bay                nearly empty           3,252 cells
=========================  =====================  =====================

The capture flops of W1 sat behind the macro, on the far side of its pin edge, which the SRAM read budget of about 1.3 ns cannot carry once the clock tree is in.
The control bay stayed empty while the even bay took the register file and the crossings.

Cause
-----

Nothing held a unit to its bay. Global placement pulls a unit toward the logic that it talks to most, and it treats a macro as a blockage to cells, not to nets.
Flat synthesis also hid most units: ABC named its gates ``_12345_``, so 188,000 um2 of the cell area belonged to no unit and could not be assigned to a bay, nor counted when the bays were sized.

Fix
---

- Synthesis maps each module on its own and flattens afterwards, so every gate keeps its unit's prefix (``u_engine.u_assign.g_238``). Cells without a unit fell to 30,000 um2, the top-level glue.
- Each bay is an exclusive region with a group that holds the cells of its units (flow/settings.toml, table bays). Glue joins the pass bay.
- Cells that repair adds join the bay that holds them, or the nearest one, before legalization (join_fences in flow/common.tcl); without that, detailed placement failed on 766 cells that global placement had put in another bay's region.
- An inclusive region was tried first, but global placement reads only regions that carry a group, and then keeps every other cell out of them.

Timing with the fences
----------------------

================================  ==========  ==========
slow corner, func mode            no fences   fences
================================  ==========  ==========
worst setup slack (ns)            +0.298      +0.006
total negative slack (ns)         0           0
worst hold slack, fast (ns)       -0.233      -0.269
================================  ==========  ==========

The runs without fences used timing-driven global placement, which fails once the bays are fenced (run 003), so part of the difference is the placer mode.
The cross-bay paths that now lead the list are in run 003.
