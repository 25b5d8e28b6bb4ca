include = "signoff/ltl.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/ltl/synth.v"
def = "build/ltl/final.def"
gds = "build/ltl/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ltl_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ltl_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each released through its own two-stage synchronizer"
