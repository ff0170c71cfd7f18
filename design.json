{
  "top": "caliban_dsk",
  "files": [
    "rtl/common/caliban_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/store_sram.sv",
    "rtl/common/sync_cell.sv",
    "rtl/common/reset_sync.sv",
    "rtl/lane/lane_settings.sv",
    "rtl/lane/marker_lock.sv",
    "rtl/lane/deskew_store.sv",
    "rtl/lane/read_staging.sv",
    "rtl/lane/deskew_lane.sv",
    "rtl/top/reset_pipe.sv",
    "rtl/top/transport_pipe.sv",
    "rtl/top/crossbar.sv",
    "rtl/top/settings_bank.sv",
    "rtl/top/commit_request.sv",
    "rtl/top/status_hold.sv",
    "rtl/top/status_mirror.sv",
    "rtl/top/config_decoder.sv",
    "rtl/top/settings_writer.sv",
    "rtl/top/pointer_engine.sv",
    "rtl/top/caliban_dsk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "caliban_dsk_tb",
    "files": [
      "model/caliban_model.sv",
      "tb/caliban_tb_pkg.sv",
      "tb/caliban_dsk_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=irregular",
      "+test=bringup,group_without_zero",
      "+test=admit,admit_bad_marker",
      "+test=renumber",
      "+test=renumber_skew,name_after_miss",
      "+test=config",
      "+test=errors",
      "+test=reset",
      "+test=reset_commit,reset_after_answer",
      "+test=markers,frames_no_loss",
      "+test=release_backlog,admit_past_store,release_lead,release_lead_high"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/caliban_model.sv",
  "macros": [
    "fakeram_256x128",
    "deskew_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/asap7.mk",
    "sdc": [
      "constraints/caliban_dsk.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
