// ============================================================================
// reset_pipe.sv           Synchronous reset distribution stages
// ============================================================================

module reset_pipe #(
  parameter int STAGES = 3,
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              reset_n_in,
  output logic [COPIES-1:0] reset_n_out
);

  // One chain per destination, so that each copy can be placed along its own
  // route and every destination sees the same depth.
  logic [COPIES-1:0][STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < COPIES; copy++) begin
      stage[copy][0] <= reset_n_in;
      for (int s = 1; s < STAGES; s++) begin
        stage[copy][s] <= stage[copy][s-1];
      end
    end
  end

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    assign reset_n_out[copy] = stage[copy][STAGES-1];
  end

endmodule
