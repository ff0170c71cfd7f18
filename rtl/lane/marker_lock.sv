// ============================================================================
// marker_lock.sv          Multiframe marker lock and ID checks
// ============================================================================

module marker_lock
  import caliban_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        lane_enable,
  input  logic [15:0] group_id,
  input  logic [7:0]  instance_id,
  input  logic [15:0] next_group_id,
  input  logic [7:0]  next_instance_id,
  input  logic [11:0] frame_last,
  input  logic [4:0]  multiframe_last,
  input  logic        word_valid,
  input  logic        word_frame_start,
  input  logic        word_marker,
  input  logic [31:0] word_fields,
  input  logic [1:0]  command,
  input  logic [7:0]  command_mfn,
  output logic        switch_load,
  output logic        sts_word,
  output logic        sts_marker,
  output logic [7:0]  sts_mfn,
  output logic        sts_lock,
  output logic        sts_id_error,
  output logic        sts_frame_error
);

  localparam logic [1:0] HUNT    = 2'd0;
  localparam logic [1:0] PRESYNC = 2'd1;
  localparam logic [1:0] LOCKED  = 2'd2;

  logic [1:0]  state;
  logic [1:0]  state_next;
  logic [1:0]  good_count;
  logic [1:0]  bad_count;
  logic [11:0] frame_word;
  logic [4:0]  multiframe_frame;
  logic        at_frame_start;
  logic        at_marker;
  logic [7:0]  expected_mfn;
  logic        switch_armed;
  logic [7:0]  switch_mfn;

  // --------------------------------------------------------------------------
  // Marker check
  // --------------------------------------------------------------------------

  logic       valid;
  logic       hunting;
  logic       locked;
  logic [7:0] word_mfn;
  logic       switch_position;
  logic       id_current;
  logic       id_next;
  logic       id_match;
  logic       mfn_match;
  logic       hunt_accept;
  logic       at_position;
  logic       good_marker;
  logic       bad_marker;
  logic       stray_marker;
  logic       marker_accepted;

  assign valid    = word_valid & lane_enable;
  assign hunting  = (state == HUNT);
  assign locked   = (state == LOCKED);
  assign word_mfn = word_fields[31:24];

  // In hunt there is no expected position, so the switch acts on a marker
  // flag that carries the armed MFN.
  always_comb begin
    if (hunting) begin
      switch_position = word_marker & (word_mfn == switch_mfn);
    end else begin
      switch_position = at_marker & (expected_mfn == switch_mfn);
    end
  end

  assign switch_load = valid & switch_armed & switch_position;

  assign id_current = (word_fields[15:0] == group_id) & (word_fields[23:16] == instance_id);
  assign id_next    = (word_fields[15:0] == next_group_id) & (word_fields[23:16] == next_instance_id);
  assign id_match   = switch_load ? id_next : id_current;
  assign mfn_match  = (word_mfn == expected_mfn);

  assign hunt_accept     = valid & hunting & word_marker & id_match;
  assign at_position     = valid & ~hunting & at_marker;
  assign good_marker     = at_position & word_marker & id_match & mfn_match;
  assign bad_marker      = at_position & ~good_marker;
  assign stray_marker    = valid & ~hunting & ~at_marker & word_marker;
  assign marker_accepted = hunt_accept | good_marker;

  // --------------------------------------------------------------------------
  // Lock state
  // --------------------------------------------------------------------------

  always_comb begin
    state_next = state;
    case (state)
      HUNT: begin
        if (hunt_accept) begin
          state_next = PRESYNC;
        end
      end
      PRESYNC: begin
        if (bad_marker | stray_marker) begin
          state_next = HUNT;
        end else if (good_marker & (good_count == 2'(LOCK_MARKERS - 1))) begin
          state_next = LOCKED;
        end
      end
      LOCKED: begin
        if (bad_marker & (bad_count == 2'(LOSS_MARKERS - 1))) begin
          state_next = HUNT;
        end
      end
      default: begin
        state_next = HUNT;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n | !lane_enable) begin
      state      <= HUNT;
      good_count <= '0;
      bad_count  <= '0;
    end else begin
      state <= state_next;
      if (hunt_accept) begin
        good_count <= 2'd1;
      end else if (good_marker & ~locked) begin
        good_count <= good_count + 2'd1;
      end
      if (good_marker | hunting) begin
        bad_count <= '0;
      end else if (bad_marker) begin
        bad_count <= bad_count + 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Position in frame and multiframe
  // --------------------------------------------------------------------------

  // The counters give the position of the next valid word. In hunt they are
  // loaded from every word, as if it were the marker, which keeps the marker
  // check out of this path and leaves them right for the word accepted.
  always_ff @(posedge clk) begin
    if (!reset_n | !lane_enable) begin
      frame_word       <= '0;
      multiframe_frame <= '0;
      at_frame_start   <= 1'b0;
      at_marker        <= 1'b0;
      expected_mfn     <= '0;
    end else if (valid & hunting) begin
      frame_word       <= 12'd1;
      multiframe_frame <= '0;
      at_frame_start   <= 1'b0;
      at_marker        <= 1'b0;
      expected_mfn     <= word_mfn + 8'd1;
    end else if (valid & ~hunting) begin
      if (frame_word == frame_last) begin
        frame_word     <= '0;
        at_frame_start <= 1'b1;
        if (multiframe_frame == multiframe_last) begin
          multiframe_frame <= '0;
          at_marker        <= 1'b1;
        end else begin
          multiframe_frame <= multiframe_frame + 5'd1;
          at_marker        <= 1'b0;
        end
      end else begin
        frame_word     <= frame_word + 12'd1;
        at_frame_start <= 1'b0;
        at_marker      <= 1'b0;
      end
      if (at_marker) begin
        expected_mfn <= expected_mfn + 8'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Switch of the expected IDs
  // --------------------------------------------------------------------------

  // A stop disarms the switch, so that a switch left over from a dropped
  // group cannot load the next IDs into a later group.
  always_ff @(posedge clk) begin
    if (!reset_n | !lane_enable) begin
      switch_armed <= 1'b0;
      switch_mfn   <= '0;
    end else if (command == COMMAND_SWITCH) begin
      switch_armed <= 1'b1;
      switch_mfn   <= command_mfn;
    end else if ((command == COMMAND_STOP) | switch_load) begin
      switch_armed <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sts_word        <= 1'b0;
      sts_marker      <= 1'b0;
      sts_mfn         <= '0;
      sts_lock        <= 1'b0;
      sts_id_error    <= 1'b0;
      sts_frame_error <= 1'b0;
    end else begin
      sts_word        <= valid;
      sts_marker      <= marker_accepted;
      sts_lock        <= lane_enable & (state_next == LOCKED);
      sts_id_error    <= at_position & locked & word_marker & ~id_match;
      sts_frame_error <= valid & locked & (word_frame_start != at_frame_start);
      if (marker_accepted) begin
        sts_mfn <= word_mfn;
      end
    end
  end

endmodule
