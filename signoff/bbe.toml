include = "signoff/bbe.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/bbe/1_synth.v"
odb = "build/bbe/6_final.odb"
gds = "build/bbe/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/bbe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bbe_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"
