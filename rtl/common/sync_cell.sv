// ============================================================================
// sync_cell.sv            Two-flop synchronizer with test bypass
// ============================================================================

module sync_cell #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             test_mode,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // Scan insertion finds the first stage by its name and leaves it a plain
  // flop, so keep the name stage1.
  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  always_ff @(posedge clk) begin
    stage1 <= data_in;
    stage2 <= stage1;
  end

  assign data_out = test_mode ? data_in : stage2;

endmodule
