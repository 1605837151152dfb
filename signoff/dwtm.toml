# ===========================================================================
# dwtm.toml : sign-off configuration of dwtm
# ===========================================================================

include = ["signoff/dwtm.limits.toml", "signoff/dwtm.faults.toml"]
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

# ---------------------------------------------------------------------------
# Built files
# ---------------------------------------------------------------------------

[vars]
flow = "build/flow"

[files]
synth = "build/synth/dwtm.v"
def   = "$flow/9_eco.def"
gds   = "$flow/10_final.gds"

# ---------------------------------------------------------------------------
# Committed hand-off views, equal to the ones rebuilt from the layout
# ---------------------------------------------------------------------------

[[rebuilt]]
committed = "views/dwtm.lef"
built     = "build/handoff/dwtm.lef"

[[rebuilt]]
committed = "views/dwtm_ss.lib"
built     = "build/handoff/dwtm_ss.lib"

[[rebuilt]]
committed = "views/dwtm_ff.lib"
built     = "build/handoff/dwtm_ff.lib"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------------------
# Reset and unused inputs
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n is asynchronous. Of the registers it reaches only the two-stage reset synchronizer, and it also gates in_tready through logic with no register. The synchronizer's clear reaches the D inputs of the six port registers of dwtm Interface, section 9.1, with no synchronizing stage. Only the stated assertion window covers those paths and the gate's path to in_tready, and make reset-window times them on the routed layout"

[[allow]]
what   = "unread_input"
names  = ["in_tlast"]
reason = "the block counts beats and lines from BEATS and HEIGHT, so the input stream's line end is not needed"

[[allow]]
what   = "unread_input"
names  = ["in_tdata[42]", "in_tdata[43]", "in_tdata[44]", "in_tdata[45]", "in_tdata[46]", "in_tdata[47]",
          "in_tdata[58]", "in_tdata[59]", "in_tdata[60]", "in_tdata[61]", "in_tdata[62]", "in_tdata[63]"]
reason = "bits 10 to 15 of the two upper sample fields carry nothing in a data beat and lie outside the address and data of a configuration beat"
