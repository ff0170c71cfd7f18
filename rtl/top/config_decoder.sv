// ============================================================================
// config_decoder.sv       Management ring node and register file
// ============================================================================

module config_decoder
  import caliban_pkg::*;
(
  input  logic        cfg_clk,
  input  logic        cfg_reset,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [31:0] cfg_in_data,
  input  logic        cfg_in_valid,
  input  logic        cfg_in_start,
  output logic [31:0] cfg_out_data,
  output logic        cfg_out_valid,
  output logic        cfg_out_start,
  input  logic        core_ready,
  output logic        commit_request,
  output settings_t   commit_settings,
  input  logic        commit_ack,
  input  logic [2:0]  commit_result,
  output logic        status_request,
  input  logic        status_ack,
  input  status_t     held_status
);

  // ==========================================================================
  // Core ready synchronizer
  // ==========================================================================

  logic core_ready_sync;

  sync_cell #(
    .WIDTH (1)
  ) u_core_ready_sync (
    .clk       (cfg_clk),
    .test_mode (test_mode),
    .data_in   (core_ready),
    .data_out  (core_ready_sync)
  );

  // ==========================================================================
  // Ring input stage
  // ==========================================================================

  logic        a_valid;
  logic        a_start;
  logic [31:0] a_data;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      a_valid <= 1'b0;
      a_start <= 1'b0;
      a_data  <= '0;
    end else begin
      a_valid <= cfg_in_valid;
      a_start <= cfg_in_start;
      a_data  <= cfg_in_data;
    end
  end

  // ==========================================================================
  // Header decode
  // ==========================================================================

  logic [15:0] address;
  logic        a_request;
  logic        a_write;
  logic        hit_block_id;
  logic        hit_block_status;
  logic        hit_group;
  logic        hit_member;
  logic        hit_bank;
  logic        hit_commit;
  logic        hit_commit_status;
  logic        hit_mirror;
  logic        hit_read_only;
  logic        mapped;

  assign address   = a_data[15:0];
  assign a_write   = a_data[23:20] == RING_WRITE;
  assign a_request = a_valid & a_start & (a_data[31:24] == NODE_ADDRESS) & (a_write | (a_data[23:20] == RING_READ));

  assign hit_block_id      = address == REG_BLOCK_ID;
  assign hit_block_status  = address == REG_BLOCK_STATUS;
  assign hit_group         = address[15:2] == REG_GROUP_ID[15:2];
  assign hit_member        = address[15:3] == REG_MEMBER_CONFIG[15:3];
  assign hit_bank          = hit_group | hit_member;
  assign hit_commit        = address == REG_COMMIT;
  assign hit_commit_status = address == REG_COMMIT_STATUS;
  assign hit_mirror        = (address[15:3] == REG_GROUP_STATE[15:3]) & (address[2:0] != 3'd7);
  assign hit_read_only     = hit_block_id | hit_block_status | hit_commit_status | hit_mirror;
  assign mapped            = hit_read_only | hit_bank | hit_commit;

  // ==========================================================================
  // Answer status
  // ==========================================================================

  logic       pending;
  logic [3:0] answer_status;

  always_comb begin
    if (~mapped) begin
      answer_status = STATUS_UNMAPPED;
    end else if (~a_write) begin
      answer_status = (hit_mirror & ~core_ready_sync) ? STATUS_NOT_READY : STATUS_OK;
    end else if (hit_read_only) begin
      answer_status = STATUS_READ_ONLY;
    end else if (pending) begin
      answer_status = STATUS_BUSY;
    end else if (hit_commit & ~core_ready_sync) begin
      answer_status = STATUS_NOT_READY;
    end else begin
      answer_status = STATUS_OK;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  settings_t   bank;
  status_t     mirror;
  logic [2:0]  last_result;
  logic [7:0]  results_received;
  logic [31:0] register_value;
  logic [31:0] read_value;

  always_comb begin
    register_value = '0;
    case (address)
      REG_BLOCK_ID:          register_value = BLOCK_ID_VALUE;
      REG_BLOCK_STATUS:      register_value = {30'd0, pending, core_ready_sync};
      REG_GROUP_ID:          register_value = {16'd0, bank.group_id};
      REG_MEMBER_ENABLE:     register_value = {24'd0, bank.member_enable};
      REG_FRAME_WORDS:       register_value = {20'd0, bank.frame_words};
      REG_MULTIFRAME_FRAMES: register_value = {27'd0, bank.multiframe_frames};
      REG_COMMIT_STATUS:     register_value = {16'd0, results_received, 4'd0, last_result, pending};
      REG_GROUP_STATE:       register_value = {8'd0, mirror.lock, mirror.active, 6'd0, mirror.group_state};
      REG_DROP_COUNT:        register_value = {16'd0, mirror.drop_count};
      REG_ID_ERROR_COUNT:    register_value = mirror.id_error_count;
      REG_LOCK_LOSS_COUNT:   register_value = mirror.lock_loss_count;
      REG_FRAME_ERROR_COUNT: register_value = mirror.frame_error_count;
      REG_SLICE_ENABLE:      register_value = {16'd0, mirror.slice_enable};
      REG_POSITION_MAP:      register_value = {8'd0, mirror.position_map};
      default: begin
        if (hit_member) begin
          register_value = {21'd0, bank.position[address[2:0]], bank.instance_id[address[2:0]]};
        end
      end
    endcase
  end

  assign read_value = (~a_write & (answer_status == STATUS_OK)) ? register_value : '0;

  // ==========================================================================
  // Request stage
  // ==========================================================================

  logic        b_valid;
  logic        b_start;
  logic [31:0] b_data;
  logic        b_request;
  logic        b_write;
  logic        b_bank;
  logic        b_commit;
  logic [3:0]  b_status;
  logic        b_substitute;
  logic        complete;
  logic        replace_data;
  logic        read_clk;
  logic [31:0] read_data;

  // A request is answered only when its data word follows at once, because
  // the answer must take exactly the two slots of the request.
  assign complete     = b_request & a_valid & ~a_start;
  assign replace_data = complete & (~b_write | (b_status != STATUS_OK));

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      b_valid      <= 1'b0;
      b_start      <= 1'b0;
      b_data       <= '0;
      b_request    <= 1'b0;
      b_write      <= 1'b0;
      b_bank       <= 1'b0;
      b_commit     <= 1'b0;
      b_status     <= STATUS_OK;
      b_substitute <= 1'b0;
    end else begin
      b_valid      <= a_valid;
      b_start      <= a_start;
      b_data       <= a_data;
      b_request    <= a_request;
      b_write      <= a_write;
      b_bank       <= hit_bank;
      b_commit     <= hit_commit;
      b_status     <= answer_status;
      b_substitute <= replace_data;
    end
  end

  clock_gate u_read_gate (
    .clk         (cfg_clk),
    .enable      (a_request),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

  // ==========================================================================
  // Register writes and commit
  // ==========================================================================

  logic bank_write;
  logic commit_start;

  assign bank_write   = complete & b_write & b_bank & (b_status == STATUS_OK);
  assign commit_start = complete & b_write & b_commit & (b_status == STATUS_OK);

  settings_bank u_bank (
    .cfg_clk    (cfg_clk),
    .cfg_reset  (cfg_reset),
    .scan_en    (scan_en),
    .hold       (pending),
    .write      (bank_write),
    .address    (b_data[5:0]),
    .write_data (a_data[15:0]),
    .settings   (bank)
  );

  assign commit_settings = bank;

  commit_request u_commit (
    .cfg_clk          (cfg_clk),
    .cfg_reset        (cfg_reset),
    .test_mode        (test_mode),
    .start            (commit_start),
    .core_ready       (core_ready_sync),
    .commit_ack       (commit_ack),
    .commit_result    (commit_result),
    .request          (commit_request),
    .pending          (pending),
    .last_result      (last_result),
    .results_received (results_received)
  );

  status_mirror u_mirror (
    .cfg_clk        (cfg_clk),
    .cfg_reset      (cfg_reset),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .core_ready     (core_ready_sync),
    .status_ack     (status_ack),
    .held_status    (held_status),
    .status_request (status_request),
    .mirror         (mirror)
  );

  // ==========================================================================
  // Ring output stage
  // ==========================================================================

  logic [31:0] answer_header;

  assign answer_header = {b_data[31:24], b_data[23:20] | 4'b1000, b_status, b_data[15:0]};

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      cfg_out_valid <= 1'b0;
      cfg_out_start <= 1'b0;
      cfg_out_data  <= '0;
    end else begin
      cfg_out_valid <= b_valid;
      cfg_out_start <= b_start;
      if (complete) begin
        cfg_out_data <= answer_header;
      end else if (b_substitute) begin
        cfg_out_data <= read_data;
      end else begin
        cfg_out_data <= b_data;
      end
    end
  end

endmodule
