# ---------------------------------------------------------------------------
# caliban_dsk.toml     Top-level sign-off configuration
# ---------------------------------------------------------------------------

include = ["signoff/caliban_dsk.limits.toml", "signoff/caliban_dsk.power.toml"]
design  = "design.json"

# The top's rule check of the router's wires ran past the standard time-out
patience = 3

[files]
synth = "build/caliban_dsk/synth.v"
def   = "build/caliban_dsk/final.def"
gds   = "build/caliban_dsk/final.gds"

[[macro]]
name = "fakeram_256x128"

# The bump feed points are generated from the top's final DEF by
# scripts/power_sources.py (make power-sources)
[[rebuilt]]
committed = "signoff/caliban_dsk.power.toml"
built     = "build/caliban_dsk/power.toml"

[[macro]]
name = "deskew_lane"
lef  = "build/deskew_lane/views/deskew_lane.lef"
gds  = "build/deskew_lane/final.gds"
lib  = { slow = "build/deskew_lane/views/deskew_lane_SS.lib", typical = "build/deskew_lane/views/deskew_lane_TT.lib", fast = "build/deskew_lane/views/deskew_lane_FF.lib" }

# Scan chains are stitched and their outputs gated in the layout flow
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location and their outputs gated with scan_en after synthesis"

# ---------------------------------------------------------------------------
# Crossings between clk and cfg_clk, and the asynchronous resets
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.u_commit.request", "u_config.u_mirror.status_request", "u_engine.commit_ack", "u_status_hold.status_ack"]
reason = "request and acknowledge of the commit handshake and of the status mirror handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["core_ready"]
reason = "the core's reset-ended level, synchronized into cfg_clk so that core accesses are answered with errors while the core is in reset"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.u_sync.stage1"]
modes  = ["func"]
reason = "asynchronous core reset pin into its reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
to     = ["u_cfg_reset_sync.u_sync.stage1"]
modes  = ["func"]
reason = "asynchronous configuration reset pin into its reset synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_config.u_bank.frame_words", "u_config.u_bank.g_member[*].instance_id", "u_config.u_bank.g_member[*].position", "u_config.u_bank.group_id", "u_config.u_bank.member_enable", "u_config.u_bank.multiframe_frames"]
to     = ["u_engine.pending"]
reason = "the settings bank is held while a commit is pending and copied by the core on the synchronized commit request"

[[crossing]]
scheme = "qualified"
from   = ["u_status_hold.hold"]
to     = ["u_config.u_mirror.mirror"]
reason = "status is held in the core until the mirror's synchronized acknowledge and loaded into the mirror on it"

[[crossing]]
scheme = "qualified"
from   = ["u_engine.commit_result"]
to     = ["u_config.u_commit.held_result"]
reason = "the commit result is set before the acknowledge rises, holds until the next commit, also across the core's reset, and is taken on the synchronized acknowledge"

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

# ---------------------------------------------------------------------------
# Coverage exclusions
# ---------------------------------------------------------------------------

[[coverage.exclude]]
module = "marker_lock"
text   = ["default: begin"]
reason = "the lock state takes only the codes of hunt, presync and lock, so no input reaches the fourth code"
