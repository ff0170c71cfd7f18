# ---------------------------------------------------------------------------
# deskew_lane.toml     Partition sign-off configuration
# ---------------------------------------------------------------------------

include = "signoff/deskew_lane.limits.toml"
design  = "designs/deskew_lane.json"

[files]
synth = "build/deskew_lane/synth.v"
def   = "build/deskew_lane/final.def"
gds   = "build/deskew_lane/final.gds"

[[macro]]
name = "fakeram_256x128"

# Scan chains are stitched and their outputs gated in the layout flow
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location and their outputs gated with scan_en after synthesis"

[[mode]]
name = "func"
sdc  = ["constraints/deskew_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/deskew_lane.shift.sdc"]

# Partition budgets, derived from the top's floorplan (flow notes, section 2)
[[timing.port]]
name     = "in_*"
modes    = ["func"]
input_ns = [0.0, 0.33]

[[timing.port]]
name     = ["ctl_*", "set_*", "rst_n", "scan_in*"]
modes    = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name      = ["out_*", "sts_*", "scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.2]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

# ---------------------------------------------------------------------------
# Coverage exclusions
# ---------------------------------------------------------------------------

[[coverage.exclude]]
module = "marker_lock"
text   = ["default: begin"]
reason = "the lock state takes only the codes of hunt, presync and lock, so no input reaches the fourth code"
