// ============================================================================
// reset_sync.sv           Reset pin synchronizer, bypassed in test mode
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_n_in,
  output logic reset_n_out
);

  sync_cell #(
    .WIDTH (1)
  ) u_sync (
    .clk       (clk),
    .test_mode (test_mode),
    .data_in   (reset_n_in),
    .data_out  (reset_n_out)
  );

endmodule
