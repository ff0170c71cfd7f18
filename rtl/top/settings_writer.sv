// ============================================================================
// settings_writer.sv      Settings bus writes toward the partitions
// ============================================================================

module settings_writer #(
  parameter int MEMBERS = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   start,
  input  logic [1:0]             kind,
  input  logic [7:0]             member_mask,
  input  logic                   frames_change,
  input  caliban_pkg::settings_t target,
  output logic                   busy,
  output logic [7:0]             set_strobe,
  output logic [2:0]             set_address,
  output logic [15:0]            set_data
);

  import caliban_pkg::*;

  logic [1:0] job_kind;
  logic [7:0] job_mask;
  logic       job_frames;
  logic [2:0] member;
  logic [2:0] step;
  logic       last_step;
  logic       wanted;
  logic [2:0] address;
  logic [15:0] data;

  // Register of each step
  always_comb begin
    address = LANE_ENABLE;
    data    = '0;
    case (step)
      3'd0: begin
        address = LANE_ENABLE;
        data    = '0;
      end
      3'd1: begin
        address = LANE_FRAME_WORDS;
        data    = {4'd0, target.frame_words};
      end
      3'd2: begin
        address = LANE_MULTIFRAME_FRAMES;
        data    = {11'd0, target.multiframe_frames};
      end
      3'd3: begin
        address = LANE_GROUP_ID;
        data    = target.group_id;
      end
      3'd4: begin
        address = LANE_INSTANCE_ID;
        data    = {8'd0, target.instance_id[member]};
      end
      3'd5: begin
        address = LANE_NEXT_GROUP_ID;
        data    = target.group_id;
      end
      3'd6: begin
        address = LANE_NEXT_INSTANCE_ID;
        data    = {8'd0, target.instance_id[member]};
      end
      default: begin
        address = LANE_ENABLE;
        data    = {15'd0, (job_kind == JOB_FULL) ? target.member_enable[member] : (job_kind == JOB_ADMIT)};
      end
    endcase
  end

  // Steps that each job writes
  always_comb begin
    case (job_kind)
      JOB_FULL:    wanted = (step > 3'd2) | job_frames;
      JOB_ADMIT:   wanted = (step > 3'd2);
      JOB_NEXT:    wanted = (step == 3'd5) | (step == 3'd6);
      default:     wanted = (step == 3'd7);
    endcase
    wanted = wanted & job_mask[member];
  end

  assign last_step = (step == 3'd7) & (member == 3'(MEMBERS - 1));

  // Sequencer
  always_ff @(posedge clk) begin
    if (reset) begin
      busy       <= 1'b0;
      job_kind   <= JOB_FULL;
      job_mask   <= '0;
      job_frames <= 1'b0;
      member     <= '0;
      step       <= '0;
    end else if (!busy) begin
      if (start) begin
        busy       <= 1'b1;
        job_kind   <= kind;
        job_mask   <= member_mask;
        job_frames <= frames_change;
        member     <= '0;
        step       <= '0;
      end
    end else begin
      step <= step + 3'd1;
      if (step == 3'd7) begin
        member <= member + 3'd1;
      end
      if (last_step) begin
        busy <= 1'b0;
      end
    end
  end

  // Bus registers
  always_ff @(posedge clk) begin
    if (reset) begin
      set_strobe  <= '0;
      set_address <= '0;
      set_data    <= '0;
    end else begin
      set_strobe  <= '0;
      if (busy & wanted) begin
        set_strobe[member] <= 1'b1;
        set_address        <= address;
        set_data           <= data;
      end
    end
  end

endmodule
