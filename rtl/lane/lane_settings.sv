// ============================================================================
// lane_settings.sv        Settings registers of the deskew lane
// ============================================================================

module lane_settings
  import caliban_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        write_strobe,
  input  logic [2:0]  write_address,
  input  logic [15:0] write_data,
  input  logic        switch_load,
  output logic        lane_enable,
  output logic [15:0] group_id,
  output logic [7:0]  instance_id,
  output logic [11:0] frame_last,
  output logic [4:0]  multiframe_last,
  output logic [15:0] next_group_id,
  output logic [7:0]  next_instance_id
);

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic write_enable;
  logic write_group_id;
  logic write_instance_id;
  logic write_frame_words;
  logic write_multiframe_frames;
  logic write_next_group_id;
  logic write_next_instance_id;

  assign write_enable            = write_strobe & (write_address == LANE_ENABLE);
  assign write_group_id          = write_strobe & (write_address == LANE_GROUP_ID);
  assign write_instance_id       = write_strobe & (write_address == LANE_INSTANCE_ID);
  assign write_frame_words       = write_strobe & (write_address == LANE_FRAME_WORDS);
  assign write_multiframe_frames = write_strobe & (write_address == LANE_MULTIFRAME_FRAMES);
  assign write_next_group_id     = write_strobe & (write_address == LANE_NEXT_GROUP_ID);
  assign write_next_instance_id  = write_strobe & (write_address == LANE_NEXT_INSTANCE_ID);

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  // Frame sizes are held less one, so that the position counters of the
  // marker lock and of the read side compare against a register directly.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_enable      <= 1'b0;
      group_id         <= '0;
      instance_id      <= '0;
      frame_last       <= FRAME_WORDS_RESET - 12'd1;
      multiframe_last  <= MULTIFRAME_FRAMES_RESET - 5'd1;
      next_group_id    <= '0;
      next_instance_id <= '0;
    end else begin
      if (write_enable) begin
        lane_enable <= write_data[0];
      end
      if (write_frame_words) begin
        frame_last <= write_data[11:0] - 12'd1;
      end
      if (write_multiframe_frames) begin
        multiframe_last <= write_data[4:0] - 5'd1;
      end
      if (write_next_group_id) begin
        next_group_id <= write_data;
      end
      if (write_next_instance_id) begin
        next_instance_id <= write_data[7:0];
      end

      // A bus write wins over a switch that acts in the same cycle.
      if (write_group_id) begin
        group_id <= write_data;
      end else if (switch_load) begin
        group_id <= next_group_id;
      end
      if (write_instance_id) begin
        instance_id <= write_data[7:0];
      end else if (switch_load) begin
        instance_id <= next_instance_id;
      end
    end
  end

endmodule
