// ============================================================================
// commit_request.sv       Configuration side of the commit handshake
// ============================================================================

module commit_request
  import caliban_pkg::*;
(
  input  logic       cfg_clk,
  input  logic       cfg_reset,
  input  logic       test_mode,
  input  logic       start,
  input  logic       core_ready,
  input  logic       commit_ack,
  input  logic [2:0] commit_result,
  output logic       request,
  output logic       pending,
  output logic [2:0] last_result,
  output logic [7:0] results_received
);

  // ==========================================================================
  // Acknowledge synchronizer
  // ==========================================================================

  logic ack_sync;

  sync_cell #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk       (cfg_clk),
    .test_mode (test_mode),
    .data_in   (commit_ack),
    .data_out  (ack_sync)
  );

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // The handshake is left out of the configuration reset. A commit that is
  // pending at that reset still completes, so the core never copies a bank
  // that changes under it. Its result is then not recorded.
  logic release_wait;
  logic answered;
  logic cancelled;
  logic record;

  assign answered  = request & ack_sync;
  assign cancelled = request & ~ack_sync & ~core_ready;

  always_ff @(posedge cfg_clk) begin
    if (request) begin
      request      <= ~ack_sync & core_ready;
      release_wait <= ack_sync | ~core_ready;
    end else begin
      request      <= start & ~cfg_reset & ~release_wait;
      release_wait <= release_wait & ack_sync;
    end
  end

  assign pending = request | release_wait;

  // ==========================================================================
  // Result
  // ==========================================================================

  // The result is held until the handshake ends, so that COMMIT_STATUS
  // shows the new result, its count and the cleared pending bit together.
  logic       result_due;
  logic [2:0] held_result;
  logic       finish;

  assign finish = release_wait & ~ack_sync;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      record           <= 1'b0;
      result_due       <= 1'b0;
      held_result      <= RESULT_NONE;
      last_result      <= RESULT_NONE;
      results_received <= '0;
    end else begin
      if (start & ~pending) begin
        record <= 1'b1;
      end

      if (record & answered) begin
        result_due  <= 1'b1;
        held_result <= commit_result;
      end else if (record & cancelled) begin
        result_due  <= 1'b1;
        held_result <= RESULT_CANCELLED;
      end else if (finish) begin
        result_due <= 1'b0;
      end

      if (finish & result_due) begin
        last_result      <= held_result;
        results_received <= results_received + 8'd1;
      end
    end
  end

endmodule
