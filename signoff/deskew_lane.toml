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

[[mode]]
name = "func"
sdc  = ["constraints/deskew_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/deskew_lane.shift.sdc"]
