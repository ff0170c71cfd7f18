// ============================================================================
// status_mirror.sv        Configuration-side copy of the core status
// ============================================================================

module status_mirror
  import caliban_pkg::*;
(
  input  logic    cfg_clk,
  input  logic    cfg_reset,
  input  logic    test_mode,
  input  logic    scan_en,
  input  logic    core_ready,
  input  logic    status_ack,
  input  status_t held_status,
  output logic    status_request,
  output status_t mirror
);

  logic ack_sync;
  logic clear;
  logic load;
  logic mirror_clk;

  sync_cell #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk       (cfg_clk),
    .test_mode (test_mode),
    .data_in   (status_ack),
    .data_out  (ack_sync)
  );

  // Four-phase handshake that restarts as soon as the acknowledge is low
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      status_request <= 1'b0;
    end else begin
      status_request <= ~ack_sync;
    end
  end

  // The mirror is cleared while the core is not ready, so that no status
  // from before a core reset is read once the core reports ready again.
  assign clear = cfg_reset | ~core_ready;
  assign load  = (status_request & ack_sync) | clear;

  clock_gate u_gate (
    .clk         (cfg_clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (mirror_clk)
  );

  always_ff @(posedge mirror_clk) begin
    if (clear) begin
      mirror <= '0;
    end else begin
      mirror <= held_status;
    end
  end

endmodule
