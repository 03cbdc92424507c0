# Tralee-ICS sign-off configuration

include = "signoff/tralee_ics.limits.toml"
design = "$design_file"

[vars]
design_file = "design.json"

[files]
synth = "build/tralee_ics/synth.v"
odb = "build/tralee_ics/final.odb"
gds = "build/tralee_ics/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/tralee_ics_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tralee_ics_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL only declares the scan ports"

[power]
workload = "test=workload"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"
