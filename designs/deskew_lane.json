{
  "top": "deskew_lane",
  "files": [
    "rtl/common/caliban_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/store_sram.sv",
    "rtl/lane/lane_settings.sv",
    "rtl/lane/marker_lock.sv",
    "rtl/lane/deskew_store.sv",
    "rtl/lane/read_staging.sv",
    "rtl/lane/deskew_lane.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.709, "target_ns": 0.709}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/specification.rst",
  "model": null,
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/asap7.mk", "sdc": ["constraints/deskew_lane.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
