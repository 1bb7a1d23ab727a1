include = "signoff/icr.limits.toml"
design = "design.json"

[files]
synth = "build/synth/icr.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/icr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/icr_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped and stitched after the floorplan; the RTL holds the scan ports, outputs tied low"

[power]
mode = "func"
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "idle_end_ns"
