// ============================================================================
// settings_bank.sv        Configuration bank for the next commit
// ============================================================================

module settings_bank
  import caliban_pkg::*;
(
  input  logic        cfg_clk,
  input  logic        cfg_reset,
  input  logic        scan_en,
  input  logic        hold,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [15:0] write_data,
  output settings_t   settings
);

  localparam int REGISTERS = 4 + MAX_MEMBERS;

  // ==========================================================================
  // Reset while a commit is pending
  // ==========================================================================

  // The core may be copying the bank, so a configuration reset that comes
  // while a commit is pending is kept back until the handshake has ended.
  logic reset_deferred;
  logic bank_reset;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      reset_deferred <= hold;
    end else begin
      reset_deferred <= reset_deferred & hold;
    end
  end

  assign bank_reset = (cfg_reset | reset_deferred) & ~hold;

  // ==========================================================================
  // Write decode
  // ==========================================================================

  // Register 0 to 3 are GROUP_ID to MULTIFRAME_FRAMES, register 4+m is
  // MEMBER_CONFIG_m.
  logic [REGISTERS-1:0] select;
  logic [REGISTERS-1:0] load;
  logic [REGISTERS-1:0] register_clk;

  for (genvar r = 0; r < 4; r++) begin : g_group_select
    assign select[r] = (address[5:2] == 4'b0100) & (address[1:0] == r);
  end

  for (genvar m = 0; m < MAX_MEMBERS; m++) begin : g_member_select
    assign select[4+m] = (address[5:3] == 3'b100) & (address[2:0] == m);
  end

  for (genvar r = 0; r < REGISTERS; r++) begin : g_register_gate
    assign load[r] = (write & select[r] & ~hold) | bank_reset;

    clock_gate u_gate (
      .clk         (cfg_clk),
      .enable      (load[r]),
      .test_enable (scan_en),
      .gated_clk   (register_clk[r])
    );
  end

  // ==========================================================================
  // Bank registers
  // ==========================================================================

  logic [15:0]            group_id;
  logic [MAX_MEMBERS-1:0] member_enable;
  logic [11:0]            frame_words;
  logic [4:0]             multiframe_frames;

  always_ff @(posedge register_clk[0]) begin
    if (bank_reset) begin
      group_id <= '0;
    end else begin
      group_id <= write_data;
    end
  end

  always_ff @(posedge register_clk[1]) begin
    if (bank_reset) begin
      member_enable <= '0;
    end else begin
      member_enable <= write_data[MAX_MEMBERS-1:0];
    end
  end

  always_ff @(posedge register_clk[2]) begin
    if (bank_reset) begin
      frame_words <= FRAME_WORDS_RESET;
    end else begin
      frame_words <= write_data[11:0];
    end
  end

  always_ff @(posedge register_clk[3]) begin
    if (bank_reset) begin
      multiframe_frames <= MULTIFRAME_FRAMES_RESET;
    end else begin
      multiframe_frames <= write_data[4:0];
    end
  end

  assign settings.group_id          = group_id;
  assign settings.member_enable     = member_enable;
  assign settings.frame_words       = frame_words;
  assign settings.multiframe_frames = multiframe_frames;

  for (genvar m = 0; m < MAX_MEMBERS; m++) begin : g_member

    logic [7:0] instance_id;
    logic [2:0] position;

    always_ff @(posedge register_clk[4+m]) begin
      if (bank_reset) begin
        instance_id <= 8'(m);
        position    <= 3'(m);
      end else begin
        instance_id <= write_data[7:0];
        position    <= write_data[10:8];
      end
    end

    assign settings.instance_id[m] = instance_id;
    assign settings.position[m]    = position;

  end

endmodule
