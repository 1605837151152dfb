# ===========================================================================
# dwtm.toml : sign-off configuration of dwtm
# ===========================================================================

include = "signoff/dwtm.limits.toml"
design  = "design.json"

# ---------------------------------------------------------------------------
# SRAM macros of the kit, with the project's simulation models
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement; the RTL carries only the scan ports, with scan_out tied low"
