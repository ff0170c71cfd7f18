// ============================================================================
// status_hold.sv          Core-side hold register for the status mirror
// ============================================================================

module status_hold
  import caliban_pkg::*;
(
  input  logic    clk,
  input  logic    reset,
  input  logic    test_mode,
  input  logic    scan_en,
  input  logic    status_request,
  input  status_t status,
  output logic    status_ack,
  output status_t hold
);

  logic request_sync;
  logic load;
  logic hold_clk;

  sync_cell #(
    .WIDTH (1)
  ) u_request_sync (
    .clk       (clk),
    .test_mode (test_mode),
    .data_in   (status_request),
    .data_out  (request_sync)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= request_sync;
    end
  end

  // The hold register loads only while the acknowledge is low and never in
  // reset. A reset drops the acknowledge at once, and the configuration side
  // can still be copying the register at that moment.
  assign load = request_sync & ~status_ack & ~reset;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= status;
  end

endmodule
