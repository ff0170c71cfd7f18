// ============================================================================
// deskew_lane.sv          Deskew partition for one FlexO member
// ============================================================================

module deskew_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] in_data,
  input  logic         in_valid,
  input  logic         in_frame_start,
  input  logic         in_marker,
  output logic [255:0] out_data,
  output logic         out_valid,
  output logic         out_frame_start,
  output logic         out_marker,
  output logic         sts_word,
  output logic         sts_marker,
  output logic [7:0]   sts_mfn,
  output logic         sts_lock,
  output logic         sts_id_error,
  output logic         sts_frame_error,
  output logic         sts_release_error,
  input  logic         ctl_strobe,
  input  logic [1:0]   ctl_command,
  input  logic [7:0]   ctl_mfn,
  input  logic         set_strobe,
  input  logic [2:0]   set_address,
  input  logic [15:0]  set_data,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // Chains are stitched after placement.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------

  logic         reset_n;
  logic [255:0] in_data_q;
  logic         in_valid_q;
  logic         in_frame_start_q;
  logic         in_marker_q;
  logic         ctl_strobe_q;
  logic [1:0]   ctl_command_q;
  logic [7:0]   ctl_mfn_q;
  logic         set_strobe_q;
  logic [2:0]   set_address_q;
  logic [15:0]  set_data_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid_q    <= 1'b0;
      ctl_strobe_q  <= 1'b0;
      ctl_command_q <= caliban_pkg::COMMAND_NONE;
      set_strobe_q  <= 1'b0;
    end else begin
      in_valid_q    <= in_valid;
      ctl_strobe_q  <= ctl_strobe;
      ctl_command_q <= ctl_command;
      set_strobe_q  <= set_strobe;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q        <= in_data;
    in_frame_start_q <= in_frame_start;
    in_marker_q      <= in_marker;
    ctl_mfn_q        <= ctl_mfn;
    set_address_q    <= set_address;
    set_data_q       <= set_data;
  end

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  logic        lane_enable;
  logic [15:0] group_id;
  logic [7:0]  instance_id;
  logic [11:0] frame_last;
  logic [4:0]  multiframe_last;
  logic [15:0] next_group_id;
  logic [7:0]  next_instance_id;
  logic        switch_load;

  lane_settings u_settings (
    .clk              (clk),
    .reset_n          (reset_n),
    .write_strobe     (set_strobe_q),
    .write_address    (set_address_q),
    .write_data       (set_data_q),
    .switch_load      (switch_load),
    .lane_enable      (lane_enable),
    .group_id         (group_id),
    .instance_id      (instance_id),
    .frame_last       (frame_last),
    .multiframe_last  (multiframe_last),
    .next_group_id    (next_group_id),
    .next_instance_id (next_instance_id)
  );

  // --------------------------------------------------------------------------
  // Marker lock
  // --------------------------------------------------------------------------

  marker_lock u_lock (
    .clk              (clk),
    .reset_n          (reset_n),
    .lane_enable      (lane_enable),
    .group_id         (group_id),
    .instance_id      (instance_id),
    .next_group_id    (next_group_id),
    .next_instance_id (next_instance_id),
    .frame_last       (frame_last),
    .multiframe_last  (multiframe_last),
    .word_valid       (in_valid_q),
    .word_frame_start (in_frame_start_q),
    .word_marker      (in_marker_q),
    .word_fields      (in_data_q[31:0]),
    .command          (ctl_command_q),
    .command_mfn      (ctl_mfn_q),
    .switch_load      (switch_load),
    .sts_word         (sts_word),
    .sts_marker       (sts_marker),
    .sts_mfn          (sts_mfn),
    .sts_lock         (sts_lock),
    .sts_id_error     (sts_id_error),
    .sts_frame_error  (sts_frame_error)
  );

  // --------------------------------------------------------------------------
  // Store
  // --------------------------------------------------------------------------

  logic [1:0]       fetch_request;
  logic [1:0][7:0]  fetch_row;
  logic             write_slot;
  logic [1:0]       write_pending;
  logic [1:0][7:0]  written_row;
  logic [1:0][255:0] read_data;
  logic [8:0]       record_address;
  logic [7:0]       record_mfn;
  logic             record_valid;

  deskew_store u_store (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_enable    (scan_en),
    .test_mode      (test_mode),
    .lane_enable    (lane_enable),
    .word_valid     (in_valid_q),
    .word_data      (in_data_q),
    .marker_good    (sts_marker),
    .marker_mfn     (sts_mfn),
    .fetch_request  (fetch_request),
    .fetch_row      (fetch_row),
    .write_slot     (write_slot),
    .write_pending  (write_pending),
    .written_row    (written_row),
    .read_data      (read_data),
    .record_address (record_address),
    .record_mfn     (record_mfn),
    .record_valid   (record_valid)
  );

  // --------------------------------------------------------------------------
  // Read staging
  // --------------------------------------------------------------------------

  read_staging u_staging (
    .clk               (clk),
    .reset_n           (reset_n),
    .test_enable       (scan_en),
    .lane_enable       (lane_enable),
    .frame_last        (frame_last),
    .multiframe_last   (multiframe_last),
    .strobe            (ctl_strobe_q),
    .command           (ctl_command_q),
    .command_mfn       (ctl_mfn_q),
    .record_address    (record_address),
    .record_mfn        (record_mfn),
    .record_valid      (record_valid),
    .write_slot        (write_slot),
    .write_pending     (write_pending),
    .written_row       (written_row),
    .read_data         (read_data),
    .fetch_request     (fetch_request),
    .fetch_row         (fetch_row),
    .out_data          (out_data),
    .out_valid         (out_valid),
    .out_frame_start   (out_frame_start),
    .out_marker        (out_marker),
    .sts_release_error (sts_release_error)
  );

endmodule
