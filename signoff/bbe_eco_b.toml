include = "signoff/bbe.limits.toml"
design = "build/eco_b/src/design.json"
patience = 4

[files]
synth = "build/eco_b/synth.v"
odb = "build/eco_b/6_final.odb"
gds = "build/eco_b/6_final.gds"

# The revision is a change of the routed base: the clock tree, the ports and the outline stay as built.
[frozen]
start = "build/bbe/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "An all-layer functional ECO on the routed base: new gates stand beside the changed logic and the new registers take spare flops that already hang on clock leaves and in scan chains. Its metal-only form missed the flag path's setup, so the base layers are not kept."

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 400

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
# The copy beside the standard cells states A_DOUT max_capacitance in farads in a library counted in pF.
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
# The copy beside the standard cells states A_DOUT max_capacitance in farads in a library counted in pF.
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
# The copy beside the standard cells states A_DOUT max_capacitance in farads in a library counted in pF.
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

[[mode]]
name = "func"
sdc = ["constraints/bbe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bbe_shift.sdc"]

# Scan ports are timed like the estimator stream in func mode (they are static there), and every port
# gets a fifth of the 50 ns shift period each way in shift mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "Registers are 32-bit words at byte addresses, and the register file ignores apb_addr[1:0] (interface note, Registers)."

# CROSSINGS
# Configuration and counters cross between clk and pclk by one four-phase handshake (interface note,
# Configuration and counters across clocks).
[[crossing]]
scheme = "synchroniser"
from = ["u_config.cfg_ack", "u_regs.cfg_req"]
reason = "Handshake request and acknowledge, each into a two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_hold"]
to = ["u_config.clear_copy", "u_config.clip_copy", "u_config.mask_copy", "u_config.passes_copy"]
reason = "The pclk holding register loads only between rounds; the clk copy loads on the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_config.status_hold"]
to = ["u_regs.blocks", "u_regs.desc_drops", "u_regs.win_drops"]
reason = "The clk status holding register is stable while a round is open; the pclk counters load on the synchronized acknowledge."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_reset.first_stage", "u_clk_reset.second_stage"]
reason = "Asynchronous assertion, release through the clk reset synchronizer."

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_pclk_reset.first_stage", "u_pclk_reset.second_stage"]
reason = "Asynchronous assertion, release through the pclk reset synchronizer."

# The early exit bit crosses like the rest of the configuration, from its own pclk holding flop.
[[crossing]]
scheme = "qualified"
from = ["u_regs.early_exit_hold"]
to = ["u_config.early_exit_copy"]
reason = "The pclk holding flop of the early exit bit loads only at a round start, with cfg_hold; the clk copy loads on the synchronized request."

# MASK LOAD ASSERTION
# The assertion on the mask register's loads is bound into bbe_assign, and the design's own bench may not
# reach inside the design, so a second bench adds the bind file to it. Only coverage runs it on the RTL
# (the bench check leaves extra benches out, and a release does not count them), and a flat netlist has no
# bbe_assign to bind to.
[[extra_bench]]
top = "bbe_tb"
files = ["build/eco_b/src/tb/bbe_tb.sv", "build/eco_b/src/tb/bbe_mask_load_check.sv"]
plusargs = [
    "+test=workload +cases=build/eco_b/src/tests/cases/",
    "+test=random +seed=1 +cases=build/eco_b/src/tests/cases/",
    "+test=resets +cases=build/eco_b/src/tests/cases/",
    "+test=exit +cases=build/eco_b/src/tests/cases/",
    "+test=exitcross +cases=build/eco_b/src/tests/cases/",
]

# A failed run stops the coverage check instead of failing one of its items, so the fault is an own test
# that runs that check and looks for the assertion's message.
[[fault]]
name = "mask_load_at_setup"
patch = "eco/faults/mask_load_at_setup.patch"
command = "signoff run signoff/bbe_eco_b.toml --only coverage --out build/signoff/eco_b-fault-coverage -j 2"
says = "setup_valid high at a pass-end load of the mask register"
