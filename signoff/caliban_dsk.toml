# ---------------------------------------------------------------------------
# caliban_dsk.toml     Top-level sign-off configuration
# ---------------------------------------------------------------------------

include = "signoff/caliban_dsk.limits.toml"
design  = "design.json"

[files]
synth = "build/caliban_dsk/synth.v"
def   = "build/caliban_dsk/place.def"
gds   = "build/caliban_dsk/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "deskew_lane"
lef  = "build/deskew_lane/views/deskew_lane.lef"
lib  = { slow = "build/deskew_lane/views/deskew_lane_SS.lib", typical = "build/deskew_lane/views/deskew_lane_TT.lib", fast = "build/deskew_lane/views/deskew_lane_FF.lib" }

# Scan chains are stitched and their outputs gated in the layout flow
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location and their outputs gated with scan_en after synthesis"

[[mode]]
name = "func"
sdc  = ["constraints/caliban_dsk.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/caliban_dsk.shift.sdc"]

# Scan ports: inputs held low in functional mode, outputs read by nobody there
[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.05]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 3.0
