// ============================================================================
// caliban_dsk.sv          Caliban-DSK deskew store, top level
// ============================================================================

module caliban_dsk
  import caliban_pkg::*;
#(
  parameter int MEMBERS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [2047:0]           member_data,
  input  logic [7:0]              member_valid,
  input  logic [7:0]              member_frame_start,
  input  logic [7:0]              member_marker,
  output logic [2047:0]           slice_data,
  output logic                    slice_valid,
  output logic                    slice_frame_start,
  output logic                    slice_marker,
  output logic [15:0]             slice_enable,
  input  logic                    cfg_clk,
  input  logic                    cfg_rst_n,
  input  logic [31:0]             cfg_in_data,
  input  logic                    cfg_in_valid,
  input  logic                    cfg_in_start,
  output logic [31:0]             cfg_out_data,
  output logic                    cfg_out_valid,
  output logic                    cfg_out_start,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [15:0]             scan_in,
  output logic [15:0]             scan_out
);

  // Reset copies beyond the lanes' own
  localparam int CENTRE   = MEMBERS;
  localparam int CROSSBAR = MEMBERS + 1;

  // ==========================================================================
  // Core reset
  // ==========================================================================

  // Two synchronizer flops and three pipeline stages reach the partition
  // pins, where one more flop captures the reset. The top's own logic gets a
  // fourth stage, so that every core register enters and leaves reset at the
  // same edge.
  logic                 core_reset_n_sync;
  logic [MEMBERS-1:0]   lane_reset_n;
  logic [MEMBERS+1:0]   core_reset_n;
  logic [MEMBERS+1:0]   core_reset;
  logic                 core_ready;

  reset_sync u_core_reset_sync (
    .clk         (clk),
    .test_mode   (test_mode),
    .reset_n_in  (rst_n),
    .reset_n_out (core_reset_n_sync)
  );

  reset_pipe #(
    .STAGES (3),
    .COPIES (MEMBERS)
  ) u_lane_reset (
    .clk         (clk),
    .reset_n_in  (core_reset_n_sync),
    .reset_n_out (lane_reset_n)
  );

  reset_pipe #(
    .STAGES (4),
    .COPIES (MEMBERS + 2)
  ) u_core_reset (
    .clk         (clk),
    .reset_n_in  (core_reset_n_sync),
    .reset_n_out (core_reset_n)
  );

  assign core_reset = ~core_reset_n;

  always_ff @(posedge clk) begin
    core_ready <= ~core_reset[CENTRE];
  end

  // ==========================================================================
  // Configuration reset
  // ==========================================================================

  logic cfg_reset_n_sync;
  logic cfg_reset_n;
  logic cfg_reset;

  reset_sync u_cfg_reset_sync (
    .clk         (cfg_clk),
    .test_mode   (test_mode),
    .reset_n_in  (cfg_rst_n),
    .reset_n_out (cfg_reset_n_sync)
  );

  reset_pipe #(
    .STAGES (1),
    .COPIES (1)
  ) u_cfg_reset (
    .clk         (cfg_clk),
    .reset_n_in  (cfg_reset_n_sync),
    .reset_n_out (cfg_reset_n)
  );

  assign cfg_reset = ~cfg_reset_n;

  // ==========================================================================
  // Partitions and transport
  // ==========================================================================

  // Engine side of the transport, full width whatever MEMBERS is
  logic [7:0]                  sts_word;
  logic [7:0]                  sts_marker;
  logic [7:0][7:0]             sts_mfn;
  logic [7:0]                  sts_lock;
  logic [7:0]                  sts_id_error;
  logic [7:0]                  sts_frame_error;
  logic [7:0]                  sts_release_error;
  logic [7:0]                  ctl_strobe;
  logic [7:0][1:0]             ctl_command;
  logic [7:0][7:0]             ctl_mfn;
  logic [7:0]                  set_strobe;
  logic [2:0]                  set_address;
  logic [15:0]                 set_data;
  logic [7:0]                  word_valid;
  logic [7:0]                  word_frame_start;
  logic [7:0]                  word_marker;
  logic [7:0][WORD_BITS-1:0]   word_data;

  for (genvar m = 0; m < MEMBERS; m++) begin : g_lane

    logic [WORD_BITS-1:0] out_data;
    logic                 out_valid;
    logic                 out_frame_start;
    logic                 out_marker;
    logic                 lane_sts_word;
    logic                 lane_sts_marker;
    logic [7:0]           lane_sts_mfn;
    logic                 lane_sts_lock;
    logic                 lane_sts_id_error;
    logic                 lane_sts_frame_error;
    logic                 lane_sts_release_error;
    logic                 lane_ctl_strobe;
    logic [1:0]           lane_ctl_command;
    logic [7:0]           lane_ctl_mfn;
    logic                 lane_set_strobe;
    logic [2:0]           lane_set_address;
    logic [15:0]          lane_set_data;
    logic [3:0]           lane_scan_out;

    deskew_lane u_lane (
      .clk               (clk),
      .rst_n             (lane_reset_n[m]),
      .in_data           (member_data[WORD_BITS*m +: WORD_BITS]),
      .in_valid          (member_valid[m]),
      .in_frame_start    (member_frame_start[m]),
      .in_marker         (member_marker[m]),
      .out_data          (out_data),
      .out_valid         (out_valid),
      .out_frame_start   (out_frame_start),
      .out_marker        (out_marker),
      .sts_word          (lane_sts_word),
      .sts_marker        (lane_sts_marker),
      .sts_mfn           (lane_sts_mfn),
      .sts_lock          (lane_sts_lock),
      .sts_id_error      (lane_sts_id_error),
      .sts_frame_error   (lane_sts_frame_error),
      .sts_release_error (lane_sts_release_error),
      .ctl_strobe        (lane_ctl_strobe),
      .ctl_command       (lane_ctl_command),
      .ctl_mfn           (lane_ctl_mfn),
      .set_strobe        (lane_set_strobe),
      .set_address       (lane_set_address),
      .set_data          (lane_set_data),
      .scan_en           (scan_en),
      .test_mode         (test_mode),
      .scan_in           ({lane_scan_out[2:0], scan_in[m]}),
      .scan_out          (lane_scan_out)
    );

    // Words toward the crossbar, the second stage at the centre
    transport_pipe #(
      .STAGES        (TRANSPORT_STAGES),
      .CONTROL_WIDTH (1),
      .DATA_WIDTH    (WORD_BITS + 2)
    ) u_word_pipe (
      .clk         (clk),
      .reset       (core_reset[m]),
      .scan_en     (scan_en),
      .control_in  (out_valid),
      .data_in     ({out_marker, out_frame_start, out_data}),
      .control_out (word_valid[m]),
      .data_out    ({word_marker[m], word_frame_start[m], word_data[m]})
    );

    // Status toward the engine, sts_mfn qualified by sts_marker
    transport_pipe #(
      .STAGES        (TRANSPORT_STAGES),
      .CONTROL_WIDTH (6),
      .DATA_WIDTH    (8),
      .LOAD_MASK     (6'b000010)
    ) u_status_pipe (
      .clk         (clk),
      .reset       (core_reset[m]),
      .scan_en     (scan_en),
      .control_in  ({lane_sts_release_error, lane_sts_frame_error, lane_sts_id_error,
                     lane_sts_lock, lane_sts_marker, lane_sts_word}),
      .data_in     (lane_sts_mfn),
      .control_out ({sts_release_error[m], sts_frame_error[m], sts_id_error[m],
                     sts_lock[m], sts_marker[m], sts_word[m]}),
      .data_out    (sts_mfn[m])
    );

    // Commands toward the partition, ctl_mfn qualified by the command
    transport_pipe #(
      .STAGES        (TRANSPORT_STAGES),
      .CONTROL_WIDTH (3),
      .DATA_WIDTH    (8),
      .LOAD_MASK     (3'b110)
    ) u_command_pipe (
      .clk         (clk),
      .reset       (core_reset[m]),
      .scan_en     (scan_en),
      .control_in  ({ctl_command[m], ctl_strobe[m]}),
      .data_in     (ctl_mfn[m]),
      .control_out ({lane_ctl_command, lane_ctl_strobe}),
      .data_out    (lane_ctl_mfn)
    );

    // Settings writes toward the partition, same depth as the commands
    transport_pipe #(
      .STAGES        (TRANSPORT_STAGES),
      .CONTROL_WIDTH (1),
      .DATA_WIDTH    (19)
    ) u_settings_pipe (
      .clk         (clk),
      .reset       (core_reset[m]),
      .scan_en     (scan_en),
      .control_in  (set_strobe[m]),
      .data_in     ({set_address, set_data}),
      .control_out (lane_set_strobe),
      .data_out    ({lane_set_address, lane_set_data})
    );

  end

  // Positions without a partition when MEMBERS is below 8
  for (genvar m = MEMBERS; m < MAX_MEMBERS; m++) begin : g_absent
    assign word_valid[m]        = 1'b0;
    assign word_frame_start[m]  = 1'b0;
    assign word_marker[m]       = 1'b0;
    assign word_data[m]         = '0;
    assign sts_word[m]          = 1'b0;
    assign sts_marker[m]        = 1'b0;
    assign sts_mfn[m]           = '0;
    assign sts_lock[m]          = 1'b0;
    assign sts_id_error[m]      = 1'b0;
    assign sts_frame_error[m]   = 1'b0;
    assign sts_release_error[m] = 1'b0;
  end

  // ==========================================================================
  // Pointer engine
  // ==========================================================================

  logic                   commit_request_cfg;
  logic                   commit_request_core;
  settings_t              commit_settings;
  logic                   commit_ack;
  logic [2:0]             commit_result;
  logic [7:0][2:0]        map_member;
  logic [15:0]            map_slice_enable;
  status_t                status;

  sync_cell #(
    .WIDTH (1)
  ) u_commit_sync (
    .clk       (clk),
    .test_mode (test_mode),
    .data_in   (commit_request_cfg),
    .data_out  (commit_request_core)
  );

  pointer_engine #(
    .MEMBERS (MEMBERS)
  ) u_engine (
    .clk               (clk),
    .reset             (core_reset[CENTRE]),
    .sts_word          (sts_word),
    .sts_marker        (sts_marker),
    .sts_mfn           (sts_mfn),
    .sts_lock          (sts_lock),
    .sts_id_error      (sts_id_error),
    .sts_frame_error   (sts_frame_error),
    .sts_release_error (sts_release_error),
    .ctl_strobe        (ctl_strobe),
    .ctl_command       (ctl_command),
    .ctl_mfn           (ctl_mfn),
    .set_strobe        (set_strobe),
    .set_address       (set_address),
    .set_data          (set_data),
    .commit_request    (commit_request_core),
    .commit_settings   (commit_settings),
    .commit_ack        (commit_ack),
    .commit_result     (commit_result),
    .map_member        (map_member),
    .map_slice_enable  (map_slice_enable),
    .status            (status)
  );

  // ==========================================================================
  // Map pipeline and crossbar
  // ==========================================================================

  // The map follows the command, out_ and data transport depths. Its last
  // stage is the crossbar's select register, so the pipeline is one shorter.
  logic [7:0][2:0] select_member;
  logic [15:0]     select_slice_enable;

  transport_pipe #(
    .STAGES        (MAP_DELAY - 1),
    .CONTROL_WIDTH (16),
    .DATA_WIDTH    (24)
  ) u_map_pipe (
    .clk         (clk),
    .reset       (core_reset[CROSSBAR]),
    .scan_en     (scan_en),
    .control_in  (map_slice_enable),
    .data_in     (map_member),
    .control_out (select_slice_enable),
    .data_out    (select_member)
  );

  crossbar u_crossbar (
    .clk               (clk),
    .reset             (core_reset[CROSSBAR]),
    .scan_en           (scan_en),
    .word_valid        (word_valid),
    .word_frame_start  (word_frame_start),
    .word_marker       (word_marker),
    .word_data         (word_data),
    .map_member        (select_member),
    .map_slice_enable  (select_slice_enable),
    .slice_data        (slice_data),
    .slice_valid       (slice_valid),
    .slice_frame_start (slice_frame_start),
    .slice_marker      (slice_marker),
    .slice_enable      (slice_enable)
  );

  // ==========================================================================
  // Status mirror, core side
  // ==========================================================================

  logic    status_request;
  logic    status_ack;
  status_t held_status;

  status_hold u_status_hold (
    .clk            (clk),
    .reset          (core_reset[CENTRE]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .status_request (status_request),
    .status         (status),
    .status_ack     (status_ack),
    .hold           (held_status)
  );

  // ==========================================================================
  // Configuration decoder
  // ==========================================================================

  config_decoder u_config (
    .cfg_clk         (cfg_clk),
    .cfg_reset       (cfg_reset),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .cfg_in_data     (cfg_in_data),
    .cfg_in_valid    (cfg_in_valid),
    .cfg_in_start    (cfg_in_start),
    .cfg_out_data    (cfg_out_data),
    .cfg_out_valid   (cfg_out_valid),
    .cfg_out_start   (cfg_out_start),
    .core_ready      (core_ready),
    .commit_request  (commit_request_cfg),
    .commit_settings (commit_settings),
    .commit_ack      (commit_ack),
    .commit_result   (commit_result),
    .status_request  (status_request),
    .status_ack      (status_ack),
    .held_status     (held_status)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The partition's four chains are joined here in the order that the flow
  // stitches them, so that the partition's scan pins compare equal with the
  // layout. The top's own flops are stitched after placement, so the RTL
  // leaves the scan outputs open.
  assign scan_out = '0;

endmodule
