include = "signoff/nopal_fde.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/nopal_fde.v"
def = "build/pnr/4_place.def"

[[mode]]
name = "func"
sdc = ["constraints/nopal_fde_func.sdc"]

[[mode]]
name = "func_off"
sdc = ["constraints/nopal_fde_func_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nopal_fde_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "the slave has no wait states and answers OKAY only"
