include = "signoff/suleja_cas.limits.toml"
design = "design.json"

[files]
synth = "build/synth/suleja_cas.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/suleja_cas_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/suleja_cas_shift.sdc"]

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "cfg_rst_n"]
reason = "the resets are asserted asynchronously at the pins and released through two-flop synchronizers"
